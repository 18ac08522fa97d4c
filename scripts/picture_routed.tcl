# Picture of the routed top with its own cells, pins and tile outlines

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The highlight, colour and label commands refuse to run in batch mode, so we
# open the offscreen viewer for the drawing and close it again afterwards.
gui::show {
    # Pin layers
    # M4 and M5 carry the pins but also most of the channel routing, so every
    # wire is hidden and only the pin shapes with their edge markers are drawn.
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M4 M5}} {
            gui::set_display_controls "Layers/[$layer getName]" visible false
        }
    }
    gui::set_display_controls "Layers/M4" color "#ffd000"
    gui::set_display_controls "Layers/M5" color "#ffd000"
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false

    # Tiles as bare outlines
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/Physical/*" visible false

    # Top cells, buffers apart from logic
    set scale [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            regexp {\[(\d+)\\?\]} [$inst getName] -> index
            add_label -position [list [expr {([$box xMin] + [$box xMax]) / $scale}] \
                [expr {([$box yMin] + [$box yMax]) / $scale}]] -anchor center -color white -size 14 "tile $index"
        } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
            continue
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            gui::highlight_inst [$inst getName] 4
        } else {
            gui::highlight_inst [$inst getName] 2
        }
    }

    save_image -width $::env(WIDTH) $::env(PNG)
} false
