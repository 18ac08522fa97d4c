// Reference model of l1_cluster: address map, memory by physical word and expected load results
package l1_ref_model_pkg;

  localparam int WORDS = 32768;
  localparam int CORES = 64;
  localparam int HOST = 64;
  localparam int PORTS = 65;

  localparam int PATH_LOCAL = 0;
  localparam int PATH_REMOTE = 1;
  localparam int PATH_HOST = 2;

  localparam longint OPEN = 64'h7fff_ffff_ffff_ffff;

  // A store as the model keeps it. Edges are rising clk edges counted from the start of the run.
  typedef struct {
    int          uid;
    int          port;
    longint      accepted;
    longint      done_by;
    bit          maybe;
    logic [31:0] data;
    logic [3:0]  be;
  } store_t;

  // Physical word index {row, tile, bank}, which equals the word address of the interleaved layout
  function automatic int phys_word(logic [31:0] addr, bit map_en, int region_size);
    int offset = int'(addr[16:0]);
    int tile;
    int bank;
    int row;

    bank = (offset >> 2) & 15;
    if (map_en && offset < (1 << (9 + region_size))) begin
      tile = (offset >> (6 + region_size)) & 7;
      row = (offset >> 6) & ((1 << region_size) - 1);
    end else begin
      tile = (offset >> 6) & 7;
      row = (offset >> 9) & 255;
    end
    return (row << 7) | (tile << 4) | bank;
  endfunction

  function automatic int word_tile(int word);
    return (word >> 4) & 7;
  endfunction

  function automatic int word_bank(int word);
    return word & 15;
  endfunction

  function automatic int word_row(int word);
    return word >> 7;
  endfunction

  function automatic int make_word(int tile, int bank, int row);
    return (row << 7) | (tile << 4) | bank;
  endfunction

  // Byte address that reaches a physical word under a given mapping
  function automatic logic [31:0] word_addr(int word, bit map_en, int region_size);
    int tile = word_tile(word);
    int bank = word_bank(word);
    int row = word_row(word);

    if (map_en && row < (1 << region_size))
      return 32'((tile << (6 + region_size)) | (row << 6) | (bank << 2));
    return 32'(word << 2);
  endfunction

  function automatic int path_of(int port, int word);
    if (port == HOST)
      return PATH_HOST;
    return (word_tile(word) == port / 8) ? PATH_LOCAL : PATH_REMOTE;
  endfunction

  function automatic int path_latency(int path);
    case (path)
      PATH_LOCAL:  return 4;
      PATH_REMOTE: return 8;
      default:     return 6;
    endcase
  endfunction

  // The memory is kept as a settled value per word plus the stores that may still decide its bytes.
  // A load is checked byte by byte against every value that the byte can hold in some serial order
  // that keeps each port's order: the stores that may have been served before the load and are not
  // surely overwritten by a later store that was also served before it, or the settled value when no
  // store surely precedes the load. "Surely served before" comes from times alone: a store is served
  // before any request accepted at or after the edge of its response, and before any later request of
  // its own port to the same word.
  //
  // Limits of the check: it takes each byte alone, so a load that mixes the bytes of two racing
  // full-word stores passes, and it does not use the values that loads returned to narrow the order,
  // so two loads that see racing stores in opposite orders pass. Results are exact for a word that
  // only one port touches.
  class l1_ref_model;

    logic [31:0] settled [WORDS];
    bit [3:0]    known [WORDS];
    // Associative arrays of queues: some simulators lose queue updates made through a function on an
    // element of a fixed-size array of queues.
    store_t      stores [int][$];
    longint      open_loads [int][$];
    int          next_uid;

    bit          map_en;
    int          region_size;

    longint      loads_checked;
    longint      loads_exact;
    longint      loads_ambiguous;
    longint      loads_unwritten;

    function new();
      next_uid = 1;
      map_en = 0;
      region_size = 0;
      loads_checked = 0;
      loads_exact = 0;
      loads_ambiguous = 0;
      loads_unwritten = 0;
      foreach (settled[word]) begin
        settled[word] = '0;
        known[word] = '0;
      end
    endfunction

    // address map

    function void set_mapping(bit enable, int size);
      map_en = enable;
      region_size = size;
    endfunction

    function int map(logic [31:0] addr);
      return phys_word(addr, map_en, region_size);
    endfunction

    // stores

    function int store_accepted(int port, int word, longint at, logic [31:0] data, logic [3:0] be);
      store_t store;

      store.uid = next_uid++;
      store.port = port;
      store.accepted = at;
      store.done_by = OPEN;
      store.maybe = 0;
      store.data = data;
      store.be = be;
      stores[word].push_back(store);
      return store.uid;
    endfunction

    // A response bounds the service of the store and of every earlier store of its port to that word
    function void store_answered(int word, int uid, longint at);
      int index = find(word, uid);

      if (index < 0)
        return;
      for (int i = 0; i < stores[word].size(); i++)
        if (stores[word][i].port == stores[word][index].port &&
            stores[word][i].accepted <= stores[word][index].accepted &&
            stores[word][i].done_by > at)
          stores[word][i].done_by = at;
      prune(word, at);
    endfunction

    // A store dropped by a reset may or may not have been written
    function void store_dropped(int word, int uid, longint at);
      int index = find(word, uid);

      if (index < 0)
        return;
      stores[word][index].maybe = 1;
      if (stores[word][index].done_by > at)
        stores[word][index].done_by = at;
    endfunction

    function int find(int word, int uid);
      if (!stores.exists(word))
        return -1;
      for (int i = 0; i < stores[word].size(); i++)
        if (stores[word][i].uid == uid)
          return i;
      return -1;
    endfunction

    // loads

    function void load_accepted(int word, longint at);
      open_loads[word].push_back(at);
    endfunction

    function void load_closed(int word, longint accepted, longint at);
      if (!open_loads.exists(word))
        return;
      for (int i = 0; i < open_loads[word].size(); i++)
        if (open_loads[word][i] == accepted) begin
          open_loads[word].delete(i);
          break;
        end
      prune(word, at);
    endfunction

    function bit precedes(store_t first, store_t second);
      return first.done_by <= second.accepted ||
             (first.port == second.port && first.accepted < second.accepted);
    endfunction

    function bit precedes_load(store_t store, int port, longint accepted);
      return store.done_by <= accepted || (store.port == port && store.accepted < accepted);
    endfunction

    function bit follows_load(store_t store, int port, longint accepted, longint answered);
      return store.accepted >= answered || (store.port == port && store.accepted > accepted);
    endfunction

    // Returns 1 when every byte of value is one that the load may see; candidates lists them
    function bit check_load(int port, int word, longint accepted, longint answered,
                            logic [31:0] value, output string candidates);
      bit ok = 1;
      bit exact = 1;
      bit unwritten = 0;

      candidates = "";
      if (!stores.exists(word))
        stores[word] = {};
      for (int b = 3; b >= 0; b--) begin
        logic [7:0] seen;
        logic [7:0] allowed [$];
        bit any_before;
        bit open_byte;
        bit match;
        string list;

        seen = value[8*b +: 8];
        allowed.delete();
        any_before = 0;
        open_byte = 0;
        match = 0;
        list = "";

        for (int i = 0; i < stores[word].size(); i++) begin
          store_t store;
          bit covered;

          store = stores[word][i];
          covered = 0;

          if (!store.be[b] || follows_load(store, port, accepted, answered))
            continue;
          if (!store.maybe && precedes_load(store, port, accepted))
            any_before = 1;
          for (int k = 0; k < stores[word].size(); k++) begin
            store_t later;
            later = stores[word][k];
            if (k != i && later.be[b] && !later.maybe && precedes(store, later) &&
                precedes_load(later, port, accepted)) begin
              covered = 1;
              break;
            end
          end
          if (!covered)
            allowed.push_back(store.data[8*b +: 8]);
        end
        if (!any_before) begin
          if (known[word][b])
            allowed.push_back(settled[word][8*b +: 8]);
          else
            open_byte = 1;
        end

        foreach (allowed[i]) begin
          if (seen === allowed[i])
            match = 1;
          if (i > 0)
            list = {list, "|"};
          list = {list, $sformatf("%02h", allowed[i])};
          if (i > 0 && allowed[i] !== allowed[0])
            exact = 0;
        end
        if (open_byte) begin
          if (allowed.size() > 0)
            list = {list, "|"};
          list = {list, "??"};
          unwritten = 1;
          match = 1;
        end
        if (!match)
          ok = 0;
        if (b < 3)
          candidates = {candidates, " "};
        candidates = {candidates, list};
      end

      loads_checked++;
      if (unwritten)
        loads_unwritten++;
      else if (exact)
        loads_exact++;
      else
        loads_ambiguous++;
      return ok;
    endfunction

    // Drops the stores that no open or later load can see, and settles bytes that one store decides
    function void prune(int word, longint now);
      longint horizon = now;

      if (!stores.exists(word))
        return;
      if (!open_loads.exists(word))
        open_loads[word] = {};
      for (int i = 0; i < open_loads[word].size(); i++)
        if (open_loads[word][i] < horizon)
          horizon = open_loads[word][i];

      for (int i = stores[word].size() - 1; i >= 0; i--) begin
        bit dead;
        dead = 1;
        for (int b = 0; b < 4; b++) begin
          bit covered;
          covered = 0;
          if (!stores[word][i].be[b])
            continue;
          for (int k = 0; k < stores[word].size(); k++) begin
            if (k != i && stores[word][k].be[b] && !stores[word][k].maybe &&
                stores[word][k].done_by <= horizon && precedes(stores[word][i], stores[word][k])) begin
              covered = 1;
              break;
            end
          end
          if (!covered)
            dead = 0;
        end
        if (dead)
          stores[word].delete(i);
      end

      for (int b = 0; b < 4; b++) begin
        int writers;
        int last;
        writers = 0;
        last = -1;
        for (int i = 0; i < stores[word].size(); i++)
          if (stores[word][i].be[b]) begin
            writers++;
            last = i;
          end
        if (writers == 1 && !stores[word][last].maybe && stores[word][last].done_by <= horizon) begin
          settled[word][8*b +: 8] = stores[word][last].data[8*b +: 8];
          known[word][b] = 1;
          stores[word][last].be[b] = 0;
        end
      end
      for (int i = stores[word].size() - 1; i >= 0; i--)
        if (stores[word][i].be == 4'b0000 && stores[word][i].done_by != OPEN)
          stores[word].delete(i);
    endfunction

  endclass

endpackage
