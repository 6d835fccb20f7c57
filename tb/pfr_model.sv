package pfr_model_pkg;

  import pfr_pkg::NUM_BANKS;

  localparam int LEAVES = 512;
  localparam int PATHS = 64;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_SOURCES = 128;
  localparam int LIST_ENTRIES = 8;
  localparam int WINDOW_CYCLES = 256 / NUM_BANKS;
  localparam int PASS_WINDOWS = 128;
  localparam int COUNT_LIMIT = 65535;
  localparam int STATE_LIMIT = 256;

  // edge of the ranker's first read of the bank pair holding a path, from the window's first read edge
  function automatic int pair_offset(int path);
    int bank;
    bank = path % NUM_BANKS;
    if (NUM_BANKS == 16)
      return 2 * (bank / 2);
    return 4 * bank;
  endfunction

  function automatic int tie_order(int path, int leaf);
    return ((path - leaf) % PATHS + PATHS) % PATHS;
  endfunction

  typedef struct {
    longint presented;
    int path;
    bit mark;
  } record_t;

  typedef struct {
    longint from_edge;
    bit count_en;
    bit rank_en;
    bit steer_en;
    int passes;
    int max_fraction;
    int min_total;
  } config_t;

  class pfr_random;

    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      bit [31:0] word;
      value = next();
      word = value[62:31];
      return int'(word % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word32();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction

  endclass

  class pfr_counts;

    int marked [PATHS];
    int total [PATHS];
    record_t deferred [$];
    bit [31:0] counted;

    function new();
      for (int path = 0; path < PATHS; path++) begin
        marked[path] = 0;
        total[path] = 0;
      end
      counted = '0;
    endfunction

    function pfr_counts copy();
      pfr_counts other;
      other = new();
      other.marked = marked;
      other.total = total;
      other.deferred = deferred;
      other.counted = counted;
      return other;
    endfunction

    function bit same(pfr_counts other);
      for (int path = 0; path < PATHS; path++) begin
        if (marked[path] != other.marked[path] || total[path] != other.total[path])
          return 0;
      end
      return 1;
    endfunction

  endclass

  class pfr_counter_model;

    // Every leaf holds one set of counts, or several where records near a window boundary may
    // have been counted in either of two rankings. The lists that the block sends decide between them.
    pfr_counts states [LEAVES][$];
    record_t pending [LEAVES][$];
    bit inexact [LEAVES];
    bit overflow_seen [PARTITIONS];
    int halving_counter;
    int sequence_number;
    int ambiguous_records;
    int boundary_cycles;
    int boundary_records;
    int late_records;
    int longest_lead;
    int most_states;

    function new();
      boundary_cycles = 0;
      clear(0);
    endfunction

    function void clear(int passes);
      pfr_counts empty;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        empty = new();
        states[leaf].delete();
        states[leaf].push_back(empty);
        pending[leaf].delete();
        inexact[leaf] = 0;
      end
      for (int part = 0; part < PARTITIONS; part++)
        overflow_seen[part] = 0;
      halving_counter = passes;
      sequence_number = 0;
      ambiguous_records = 0;
      boundary_records = 0;
      late_records = 0;
      longest_lead = 0;
      most_states = 1;
    endfunction

    function void add_record(int leaf, int path, bit mark, longint presented);
      record_t item;
      item.presented = presented;
      item.path = path;
      item.mark = mark;
      pending[leaf].push_back(item);
    endfunction

    function void apply_to(pfr_counts counts, int leaf, int path, int marked_increment, int total_increment);
      // records are applied one at a time, which matches a merged update unless it overflows
      if (counts.total[path] + total_increment > COUNT_LIMIT - LIST_ENTRIES)
        inexact[leaf] = 1;
      if (counts.total[path] + total_increment > COUNT_LIMIT) begin
        counts.marked[path] = (counts.marked[path] + marked_increment) / 2;
        counts.total[path] = (counts.total[path] + total_increment) / 2;
        overflow_seen[leaf / LOCAL_SOURCES] = 1;
      end else begin
        counts.marked[path] = counts.marked[path] + marked_increment;
        counts.total[path] = counts.total[path] + total_increment;
      end
    endfunction

    function void apply(int leaf, int path, int marked_increment, int total_increment);
      for (int index = 0; index < states[leaf].size(); index++)
        apply_to(states[leaf][index], leaf, path, marked_increment, total_increment);
    endfunction

    // the counter reloads at the end of a pass in which it was 0 and counts down otherwise
    function void end_pass(int passes);
      if (halving_counter == 0)
        halving_counter = passes;
      else
        halving_counter = halving_counter - 1;
    endfunction

    function bit halving_pass();
      return halving_counter == 0;
    endfunction

    // A record is counted in a ranking when it was presented at least 10 cycles before the
    // first read edge of its bank pair. Where the window start is known only as a range, a record
    // inside the range of doubt makes the leaf inexact and is applied before the ranking. With
    // boundary_cycles set, bank queues may hold an update that long, so a record presented in the
    // last boundary_cycles cycles before the limit may be counted in this ranking or the next.
    function void settle(int leaf, longint start_min, longint start_max, ref record_t boundary [$]);
      record_t later [$];
      record_t item;
      longint limit;
      boundary.delete();
      while (pending[leaf].size() > 0) begin
        item = pending[leaf].pop_front();
        limit = start_min + pair_offset(item.path) - 10;
        if (item.presented <= limit - boundary_cycles) begin
          apply(leaf, item.path, int'(item.mark), 1);
        end else if (item.presented >= start_max + pair_offset(item.path) - 9) begin
          later.push_back(item);
        end else if (start_min == start_max && !inexact[leaf]) begin
          boundary.push_back(item);
        end else begin
          inexact[leaf] = 1;
          ambiguous_records++;
          apply(leaf, item.path, int'(item.mark), 1);
        end
      end
      pending[leaf] = later;
    endfunction

    // each set of counts splits in two for every boundary record, counted now or after this ranking
    function void split(int leaf, ref record_t boundary [$]);
      pfr_counts grown [$];
      pfr_counts counted;
      if (boundary.size() > $clog2(STATE_LIMIT) || states[leaf].size() << boundary.size() > STATE_LIMIT) begin
        inexact[leaf] = 1;
        ambiguous_records += boundary.size();
        while (states[leaf].size() > 1)
          void'(states[leaf].pop_back());
        foreach (boundary[index])
          apply(leaf, boundary[index].path, int'(boundary[index].mark), 1);
        boundary.delete();
        return;
      end
      for (int index = 0; index < states[leaf].size(); index++)
        states[leaf][index].counted = '0;
      foreach (boundary[index]) begin
        grown.delete();
        for (int state = 0; state < states[leaf].size(); state++) begin
          counted = states[leaf][state].copy();
          apply_to(counted, leaf, boundary[index].path, int'(boundary[index].mark), 1);
          counted.counted[index] = 1;
          grown.push_back(counted);
          states[leaf][state].deferred.push_back(boundary[index]);
          grown.push_back(states[leaf][state]);
        end
        states[leaf] = grown;
      end
      boundary_records += boundary.size();
    endfunction

    function bit [127:0] list_of(pfr_counts counts, int leaf, int window, int max_fraction, int min_total);
      int key [PATHS];
      bit listable [PATHS];
      int fraction [PATHS];
      int chosen [LIST_ENTRIES];
      int length;
      int best;
      int floor_total;
      bit [127:0] message;

      floor_total = (min_total > 1) ? min_total : 1;
      for (int path = 0; path < PATHS; path++) begin
        listable[path] = 0;
        fraction[path] = 0;
        key[path] = 0;
        if (counts.total[path] >= floor_total) begin
          fraction[path] = (256 * counts.marked[path]) / counts.total[path];
          if (fraction[path] <= max_fraction) begin
            listable[path] = 1;
            key[path] = fraction[path] * PATHS + tie_order(path, leaf);
          end
        end
      end

      length = 0;
      for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
        best = -1;
        for (int path = 0; path < PATHS; path++) begin
          if (listable[path] && (best < 0 || key[path] < key[best]))
            best = path;
        end
        chosen[entry] = best;
        if (best >= 0) begin
          listable[best] = 0;
          length++;
        end
      end

      message = '0;
      message[8:0] = leaf[8:0];
      message[12:9] = length[3:0];
      message[15:13] = window / PASS_WINDOWS;
      for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
        if (entry < length) begin
          message[16 + 6 * entry +: 6] = chosen[entry][5:0];
          message[64 + 6 * entry +: 6] = fraction[chosen[entry]] / 8;
        end
      end
      message[127:112] = sequence_number[15:0];
      return message;
    endfunction

    // Of several sets of counts only those that give the list the block sent are kept.
    function bit [127:0] rank(int leaf, int window, longint start_min, longint start_max,
                              int max_fraction, int min_total, logic [127:0] sent);
      record_t boundary [$];
      pfr_counts kept [$];
      bit [127:0] message;
      bit [127:0] expected;
      bit [31:0] ever_counted;
      int lead;

      settle(leaf, start_min, start_max, boundary);
      split(leaf, boundary);

      for (int index = 0; index < states[leaf].size(); index++) begin
        message = list_of(states[leaf][index], leaf, window, max_fraction, min_total);
        if (index == 0)
          expected = message;
        if (message === sent)
          kept.push_back(states[leaf][index]);
      end
      if (kept.size() > 0) begin
        expected = sent;
        states[leaf] = kept;
      end else begin
        while (states[leaf].size() > 1)
          void'(states[leaf].pop_back());
      end
      sequence_number++;

      // boundary records that every remaining set counted later show how long an update waited
      ever_counted = '0;
      for (int index = 0; index < states[leaf].size(); index++)
        ever_counted |= states[leaf][index].counted;
      foreach (boundary[index]) begin
        if (!ever_counted[index]) begin
          late_records++;
          lead = int'(start_min + pair_offset(boundary[index].path) - 10 - boundary[index].presented);
          if (lead > longest_lead)
            longest_lead = lead;
        end
      end

      for (int index = 0; index < states[leaf].size(); index++) begin
        if (halving_pass()) begin
          for (int path = 0; path < PATHS; path++) begin
            states[leaf][index].marked[path] = states[leaf][index].marked[path] / 2;
            states[leaf][index].total[path] = states[leaf][index].total[path] / 2;
          end
        end
        for (int item = 0; item < states[leaf][index].deferred.size(); item++)
          apply_to(states[leaf][index], leaf, states[leaf][index].deferred[item].path,
                   int'(states[leaf][index].deferred[item].mark), 1);
        states[leaf][index].deferred.delete();
      end

      kept.delete();
      for (int index = 0; index < states[leaf].size(); index++) begin
        bit repeated;
        repeated = 0;
        foreach (kept[other]) begin
          if (kept[other].same(states[leaf][index]))
            repeated = 1;
        end
        if (!repeated)
          kept.push_back(states[leaf][index]);
      end
      states[leaf] = kept;
      if (states[leaf].size() > most_states)
        most_states = states[leaf].size();
      return expected;
    endfunction

  endclass

  class pfr_list_model;

    int length [LEAVES];
    bit [5:0] entry [LEAVES][LIST_ENTRIES];
    bit written [LEAVES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        length[leaf] = 0;
        written[leaf] = 0;
        for (int index = 0; index < LIST_ENTRIES; index++)
          entry[leaf][index] = '0;
      end
    endfunction

    function void store(bit [63:0] data);
      int leaf;
      leaf = int'(data[8:0]);
      length[leaf] = int'(data[12:9]);
      written[leaf] = 1;
      for (int index = 0; index < LIST_ENTRIES; index++)
        entry[leaf][index] = data[16 + 6 * index +: 6];
    endfunction

    function void lookup(int leaf, bit [15:0] entropy, bit steer_en, output bit [5:0] path, output bit hit);
      int stored;
      int index;
      stored = (length[leaf] > LIST_ENTRIES) ? LIST_ENTRIES : length[leaf];
      if (stored > 0 && steer_en) begin
        index = (int'(entropy) * stored) >> 16;
        path = entry[leaf][index];
        hit = 1;
      end else begin
        path = entropy[5:0];
        hit = 0;
      end
    endfunction

  endclass

  class pfr_register_model;

    bit [2:0] ctrl;
    bit [3:0] passes;
    bit [8:0] max_fraction;
    bit [15:0] min_total;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 3'b111;
      passes = 4'd0;
      max_fraction = 9'd256;
      min_total = 16'd1;
    endfunction

    static function bit [31:0] strobe_mask(bit [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    static function bit read_only(bit [7:0] address);
      return address == 8'h0C || address == 8'h10;
    endfunction

    static function bit mapped(bit [7:0] address);
      return address == 8'h00 || address == 8'h04 || address == 8'h08 || read_only(address);
    endfunction

    function bit [31:0] value(bit [7:0] address);
      case (address)
        8'h00: return {29'd0, ctrl};
        8'h04: return {28'd0, passes};
        8'h08: return {min_total, 7'd0, max_fraction};
        default: return 32'd0;
      endcase
    endfunction

    function bit [1:0] write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      if (!mapped(address) || read_only(address))
        return 2'b10;
      merged = (value(address) & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
      case (address)
        8'h00: ctrl = merged[2:0];
        8'h04: passes = merged[3:0];
        8'h08: begin
          max_fraction = merged[8:0];
          min_total = merged[31:16];
        end
        default: ;
      endcase
      return 2'b00;
    endfunction

    function config_t snapshot(longint from_edge);
      config_t item;
      item.from_edge = from_edge;
      item.count_en = ctrl[0];
      item.rank_en = ctrl[1];
      item.steer_en = ctrl[2];
      item.passes = int'(passes);
      item.max_fraction = int'(max_fraction);
      item.min_total = int'(min_total);
      return item;
    endfunction

  endclass

  class pfr_config_history;

    config_t entries [$];

    function void restart(config_t item);
      entries.delete();
      entries.push_back(item);
    endfunction

    function void push(config_t item);
      entries.push_back(item);
    endfunction

    function config_t at(longint clock_edge);
      config_t found;
      found = entries[0];
      foreach (entries[index]) begin
        if (entries[index].from_edge <= clock_edge)
          found = entries[index];
      end
      return found;
    endfunction

  endclass

  class pfr_schedule;

    bit known;
    longint first_start;
    longint exact_until;
    longint restart_floor;

    function new();
      forget();
    endfunction

    function void forget();
      known = 0;
      first_start = 0;
      exact_until = 64'sh7FFF_FFFF_FFFF_FFFF;
      restart_floor = 0;
    endfunction

    function void begin_epoch(longint first_credit);
      known = 1;
      first_start = first_credit + pfr_pkg::WINDOW_CYCLES - 4;
      exact_until = 64'sh7FFF_FFFF_FFFF_FFFF;
      restart_floor = 0;
    endfunction

    function longint start(int window);
      return first_start + longint'(WINDOW_CYCLES) * window;
    endfunction

    function bit exact(int window);
      return known && start(window) < exact_until;
    endfunction

    // windows that would start from this edge on may wait or stop
    function void lose(longint clock_edge);
      if (clock_edge < exact_until)
        exact_until = clock_edge;
    endfunction

    function void bounds(int window, longint arrival, output longint start_min, output longint start_max);
      if (exact(window)) begin
        start_min = start(window);
        start_max = start(window);
      end else begin
        start_min = start(window);
        if (restart_floor > start_min)
          start_min = restart_floor;
        start_max = arrival - WINDOW_CYCLES;
      end
    endfunction

  endclass

endpackage
