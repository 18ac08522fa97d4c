# Hand-off views of the finished block at one corner, and with the slow one its LEF abstract

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

# The router's parasitics stay in the work folder: the hand-off SPEF beside the views comes from the extraction
# that sign-off uses, and a file of the same name here would race with it.
set role $::env(CORNER_ROLE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/l1_cluster_$role.spef
read_spef $::env(REPORTS_DIR)/l1_cluster_$role.spef
read_sdc $::env(SDC_FILE)
write_timing_model -library_name l1_cluster_$role -cell_name l1_cluster $results/l1_cluster_$role.lib

if {$role eq "slow"} {
    # Supply pins on the M8 straps, beside the M9 ones of the grid
    foreach net_name {VDD VSS} {
        set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        $bpin setPlacementStatus FIRM
    }

    set lef_file $results/l1_cluster.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # M7 strips over the block's own tracks, one for each run of neighbours, as its track grid leaves
    # out the reserved ones
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    set die [$block getDieArea]
    set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
    set strips {}
    set first [lindex $tracks 0]
    set last $first
    foreach x [lrange $tracks 1 end] {
        if {$x - $last > [$m7 getPitch]} {
            lappend strips $first $last
            set first $x
        }
        set last $x
    }
    lappend strips $first $last
    set obstruction "\n    LAYER M7 ;\n"
    set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
    foreach {first last} $strips {
        set left [expr {($first - $half - [$die xMin]) / double($dbu)}]
        set right [expr {($last + $half - [$die xMin]) / double($dbu)}]
        append obstruction "     RECT  $left 0 $right $height ;\n"
    }

    # The abstract blocks each layer in use over the whole block, M7 as well, which would close the
    # chip's reserved M7 tracks. We swap that one obstruction for the strips, which leave them open.
    set handle [open $lef_file]
    set text [read $handle]
    close $handle
    if {[regsub {\n    LAYER M7 ;\n(     RECT [^\n]*\n)+} $text $obstruction text] != 1} {
        error "no M7 obstruction in $lef_file to open the reserved tracks in"
    }
    set handle [open $lef_file w]
    puts -nonewline $handle $text
    close $handle
    puts "l1_cluster abstract: M7 obstruction in [expr {[llength $strips] / 2}] strips over [llength $tracks] tracks"
}
