`timescale 1ns/1ps

package jmx_model_pkg;

  import jmx_pkg::*;

  localparam longint SPACE = longint'(1) << POS_W;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;
  localparam int MAX_LEN_LIMIT = (1 << LEN_W) - 1;

  // The age of the pointer seen at a grant is not bounded by the interface, so a forward
  // end on a beat boundary is accepted only down to the pointer of this many cycles before acceptance.
  localparam int FLOOR_CYCLES = 8;

  // A step that ends at the arrival pointer was granted while the packet port stood at most
  // 8 beats past that pointer, and at most 24 cycles before the match could reach an idle output.
  localparam longint GRANT_LAG_BYTES = 8 * BEAT_BYTES;
  localparam int IDLE_MARGIN_CYCLES = 24;

  // fault reporting
  int fault_count = 0;
  longint fault_cycle = 0;
  int fault_kinds[string];

  function automatic string fault_kind(string text);
    string kind;
    byte character;
    kind = "";
    for (int i = 0; i < text.len() && kind.len() < 64; i++) begin
      character = text.getc(i);
      if (character < "0" || character > "9") kind = $sformatf("%s%c", kind, character);
    end
    return kind;
  endfunction

  function automatic void fault(string text);
    string kind;
    kind = fault_kind(text);
    fault_count++;
    if (!fault_kinds.exists(kind)) fault_kinds[kind] = 0;
    fault_kinds[kind]++;
    if (fault_kinds[kind] <= 3) begin
      $display("BENCH FAIL cycle %0d: %s", fault_cycle, text);
    end
  endfunction

  function automatic void fault_summary();
    foreach (fault_kinds[kind]) begin
      if (fault_kinds[kind] > 3) $display("BENCH FAIL %0d times: %s", fault_kinds[kind], kind);
    end
  endfunction

  typedef struct {
    longint head;
    longint offset;
    longint accept_cycle;
    longint accept_arrival;
    longint floor_arrival;
    bit paired;
    longint match_start;
    int match_length;
    longint match_cycle;
    longint match_pointer;
  } candidate_t;

  typedef struct {
    int value;
    longint from_cycle;
    longint to_cycle;
    bit pending;
  } setting_t;

  typedef struct {
    int back;
    int forward;
    int reach;
    bit back_cut;
    bit forward_cut;
  } extension_t;

  typedef struct {
    int accepted;
    int dropped;
    int match_count;
    int short_dropped;
    int expired;
  } tally_t;

  class jmx_model;

    byte unsigned history[];
    longint arrival;
    longint cycle;
    longint recent_arrival[16];
    longint arrival_log[longint];
    longint output_floor;

    candidate_t candidates[$];
    int open_by_offset[longint][$];
    int paired_by_offset[longint][$];

    setting_t min_settings[$];
    setting_t max_settings[$];
    setting_t enable_settings[$];

    int accepted;
    int dropped;
    int matched;
    bit verbose;
    int max_hits;
    int window_ends;
    int arrival_ends;

    function new();
      history = new[1 << 17];
      cycle = 0;
      verbose = 1'b0;
      reset();
    endfunction

    // core reset
    function void reset();
      arrival = 0;
      foreach (recent_arrival[i]) recent_arrival[i] = 0;
      arrival_log.delete();
      output_floor = 0;
      candidates.delete();
      open_by_offset.delete();
      paired_by_offset.delete();
      min_settings.delete();
      max_settings.delete();
      min_settings.push_back('{value: int'(MIN_LEN_RESET), from_cycle: cycle, to_cycle: FOREVER, pending: 1'b0});
      max_settings.push_back('{value: int'(MAX_LEN_RESET), from_cycle: cycle, to_cycle: FOREVER, pending: 1'b0});
      enable_settings.delete();
      enable_settings.push_back('{value: 1, from_cycle: cycle, to_cycle: FOREVER, pending: 1'b0});
      accepted = 0;
      dropped = 0;
      matched = 0;
      max_hits = 0;
      window_ends = 0;
      arrival_ends = 0;
    endfunction

    function void end_cycle();
      recent_arrival[cycle % 16] = arrival;
      arrival_log[cycle] = arrival;
    endfunction

    // the packet port's pointer at a cycle since the last reset, 0 before it
    function longint arrival_at(longint at_cycle);
      return arrival_log.exists(at_cycle) ? arrival_log[at_cycle] : 0;
    endfunction

    // the output was idle at this cycle, so any later match was granted after it
    function void output_idle(longint idle_cycle);
      output_floor = arrival_at(idle_cycle - IDLE_MARGIN_CYCLES);
    endfunction

    // history
    function void take_beat(logic [BEAT_BITS-1:0] data);
      if (arrival + BEAT_BYTES > history.size()) begin
        history = new[history.size() * 2](history);
      end
      for (int i = 0; i < BEAT_BYTES; i++) begin
        history[arrival + i] = data[8*i +: 8];
      end
      arrival += BEAT_BYTES;
    endfunction

    function byte unsigned at(longint position);
      return history[position];
    endfunction

    function longint oldest(longint pointer);
      return (pointer > WINDOW_BYTES) ? pointer - WINDOW_BYTES : 0;
    endfunction

    function bit valid(longint position);
      return position >= oldest(arrival) && position < arrival;
    endfunction

    function longint absolute(logic [POS_W-1:0] position);
      longint age;
      age = (arrival - longint'(position)) & (SPACE - 1);
      return arrival - age;
    endfunction

    function longint line_age(longint position, longint pointer);
      return pointer / LINE_BYTES - position / LINE_BYTES;
    endfunction

    function bit expirable(candidate_t entry, longint pointer);
      return line_age(entry.head - entry.offset, pointer) >= EXPIRY_LINE_AGE;
    endfunction

    // Settings in force are kept per register, 0 for MIN_LEN, 1 for MAX_LEN and 2 for enable.
    function void settings_get(int which, output setting_t list[$]);
      case (which)
        0: list = min_settings;
        1: list = max_settings;
        default: list = enable_settings;
      endcase
    endfunction

    function void settings_put(int which, setting_t list[$]);
      case (which)
        0: min_settings = list;
        1: max_settings = list;
        default: enable_settings = list;
      endcase
    endfunction

    function void setting_write(int which, int value);
      setting_t list[$];
      settings_get(which, list);
      list.push_back('{value: value, from_cycle: cycle, to_cycle: FOREVER, pending: 1'b1});
      settings_put(which, list);
    endfunction

    function void setting_done(int which, bit applied);
      setting_t list[$];
      int last;
      settings_get(which, list);
      last = -1;
      foreach (list[i]) if (list[i].pending) last = i;
      if (last < 0) return;
      if (applied) begin
        for (int i = last - 1; i >= 0; i--) begin
          if (!list[i].pending && list[i].to_cycle == FOREVER) begin
            list[i].to_cycle = cycle;
            break;
          end
        end
        list[last].pending = 1'b0;
      end else begin
        list.delete(last);
      end
      settings_put(which, list);
    endfunction

    function void in_force(int which, longint from_cycle, longint to_cycle, output int low, output int high);
      setting_t list[$];
      settings_get(which, list);
      low = MAX_LEN_LIMIT + 1;
      high = -1;
      foreach (list[i]) begin
        if (list[i].from_cycle <= to_cycle && list[i].to_cycle >= from_cycle) begin
          if (list[i].value < low) low = list[i].value;
          if (list[i].value > high) high = list[i].value;
        end
      end
    endfunction

    function bit possible(int which, longint from_cycle, longint to_cycle, int value);
      setting_t list[$];
      settings_get(which, list);
      foreach (list[i]) begin
        if (list[i].from_cycle <= to_cycle && list[i].to_cycle >= from_cycle && list[i].value == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int current_setting(int which);
      setting_t list[$];
      settings_get(which, list);
      for (int i = list.size() - 1; i >= 0; i--) begin
        if (!list[i].pending) return list[i].value;
      end
      return -1;
    endfunction

    // intake
    function bit judge(logic [POS_W-1:0] hist, logic [POS_W-1:0] head);
      longint head_position;
      longint hist_position;
      candidate_t entry;
      head_position = absolute(head);
      hist_position = absolute(hist);
      if (!valid(head_position) || !valid(hist_position) || hist_position >= head_position) begin
        dropped++;
        if (verbose) $display("dropped hist %0d head %0d at pointer %0d", hist, head, arrival);
        return 1'b0;
      end
      entry.head = head_position;
      entry.offset = head_position - hist_position;
      entry.accept_cycle = cycle;
      entry.accept_arrival = arrival;
      entry.floor_arrival = (cycle >= FLOOR_CYCLES) ? recent_arrival[(cycle - FLOOR_CYCLES) % 16] : 0;
      if (entry.floor_arrival > arrival) entry.floor_arrival = 0;
      entry.paired = 1'b0;
      entry.match_start = 0;
      entry.match_length = 0;
      entry.match_cycle = 0;
      entry.match_pointer = 0;
      candidates.push_back(entry);
      open_by_offset[entry.offset].push_back(candidates.size() - 1);
      accepted++;
      return 1'b1;
    endfunction

    // longest extension and possible cuts
    function extension_t extension(candidate_t entry, longint pointer, int max_len);
      extension_t result;
      longint window_low;
      longint lowest_floor;
      longint boundary;
      int run;
      window_low = oldest(entry.accept_arrival);
      result.back = 0;
      while (result.back < max_len
             && entry.head - 1 - result.back - entry.offset >= window_low
             && history[entry.head - 1 - result.back] == history[entry.head - 1 - result.back - entry.offset]) begin
        result.back++;
      end
      result.back_cut = result.back > 0 && entry.head - result.back - entry.offset < oldest(pointer);
      run = 0;
      while (run < MAX_LEN_LIMIT
             && entry.head + run < pointer
             && history[entry.head + run] == history[entry.head + run - entry.offset]) begin
        run++;
      end
      result.reach = result.back + run;
      if (result.reach > MAX_LEN_LIMIT) result.reach = MAX_LEN_LIMIT;
      result.forward = (result.back < max_len) ? ((run < max_len - result.back) ? run : max_len - result.back) : 0;
      lowest_floor = (entry.floor_arrival > entry.head) ? entry.floor_arrival : entry.head;
      boundary = (lowest_floor + BEAT_BYTES - 1) / BEAT_BYTES * BEAT_BYTES;
      result.forward_cut = result.back < max_len && boundary < entry.head + result.forward;
      return result;
    endfunction

    // match check, empty when it holds
    function string match_fault(candidate_t entry, longint start, int length, longint present_cycle, longint pointer);
      longint finish;
      longint below;
      int min_low;
      int min_ignored;
      int max_low;
      int max_high;
      bit max_hit;
      bit backward_ok;
      bit forward_ok;
      extension_t best;
      finish = start + length;
      in_force(0, entry.accept_cycle, present_cycle, min_low, min_ignored);
      in_force(1, entry.accept_cycle, present_cycle, max_low, max_high);
      max_hit = length >= max_low;
      if (length < min_low) return $sformatf("length %0d below MIN_LEN %0d", length, min_low);
      if (length > max_high) return $sformatf("length %0d above MAX_LEN %0d", length, max_high);
      if (start - entry.offset < oldest(entry.accept_arrival)) begin
        return $sformatf("history byte %0d below the window at acceptance (oldest %0d)", start - entry.offset, oldest(entry.accept_arrival));
      end
      if (finish > pointer) return $sformatf("covers byte %0d at or above the arrival pointer %0d", finish - 1, pointer);
      for (longint p = start; p < finish; p++) begin
        if (history[p] != history[p - entry.offset]) begin
          return $sformatf("head byte %0d (0x%02x) differs from history byte %0d (0x%02x)", p, history[p], p - entry.offset, history[p - entry.offset]);
        end
      end
      if (!max_hit) begin
        below = start - 1 - entry.offset;
        backward_ok = below < oldest(pointer) || history[start - 1] != history[below];
        if (!backward_ok) return $sformatf("backward end at %0d not justified, bytes %0d and %0d are equal and valid", start, start - 1, below);
        forward_ok = finish % BEAT_BYTES == 0 && finish <= pointer && finish >= entry.floor_arrival
                     && finish + GRANT_LAG_BYTES >= output_floor;
        if (finish < pointer && history[finish] != history[finish - entry.offset]) forward_ok = 1'b1;
        if (!forward_ok) begin
          return $sformatf("forward end at %0d not justified (pointer %0d, %0d at acceptance)", finish, pointer, entry.accept_arrival);
        end
      end
      if (max_low == max_high) begin
        best = extension(entry, pointer, max_low);
        if (!best.back_cut && !best.forward_cut && (start != entry.head - best.back || length != best.back + best.forward)) begin
          return $sformatf("match %0d+%0d differs from the longest extension %0d+%0d with no cut possible",
                           start, length, entry.head - best.back, best.back + best.forward);
        end
      end
      return "";
    endfunction

    function bit fits(int slot, longint start17, int length, longint present_cycle, longint pointer);
      longint back;
      back = (longint'(candidates[slot].head[POS_W-1:0]) - start17) & (SPACE - 1);
      if (back > longint'(length)) return 1'b0;
      return match_fault(candidates[slot], candidates[slot].head - back, length, present_cycle, pointer) == "";
    endfunction

    // match pairing
    function void take_match(logic [POS_W-1:0] start, logic [POS_W-1:0] offset, logic [LEN_W-1:0] length,
                             longint present_cycle, longint pointer);
      longint key;
      longint back;
      int open_list[$];
      int paired_list[$];
      int pool[$];
      int search[$];
      int parent[int];
      int found;
      int slot;
      int prior;
      int first;
      string first_text;
      key = longint'(offset);
      if (open_by_offset.exists(key)) open_list = open_by_offset[key];
      if (paired_by_offset.exists(key)) paired_list = paired_by_offset[key];
      pool = {open_list, paired_list};

      // The oldest open candidate that the match fits is taken. Matches of one
      // offset can leave in another order than their candidates, so failing
      // that, a chain of paired candidates is moved on to an open one.
      found = -1;
      foreach (pool[i]) begin
        if (fits(pool[i], longint'(start), int'(length), present_cycle, pointer)) begin
          parent[pool[i]] = -1;
          search.push_back(pool[i]);
        end
      end
      while (search.size() > 0 && found < 0) begin
        slot = search.pop_front();
        if (!candidates[slot].paired) begin
          found = slot;
        end else begin
          foreach (pool[i]) begin
            if (!parent.exists(pool[i])
                && fits(pool[i], candidates[slot].match_start & (SPACE - 1), candidates[slot].match_length,
                        candidates[slot].match_cycle, candidates[slot].match_pointer)) begin
              parent[pool[i]] = slot;
              search.push_back(pool[i]);
            end
          end
        end
      end

      if (found < 0) begin
        first = -1;
        foreach (open_list[i]) begin
          back = (longint'(candidates[open_list[i]].head[POS_W-1:0]) - longint'(start)) & (SPACE - 1);
          if (first < 0 && back <= longint'(length)) begin
            first = open_list[i];
            first_text = match_fault(candidates[first], candidates[first].head - back, int'(length), present_cycle, pointer);
          end
        end
        if (first < 0) begin
          fault($sformatf("match start %0d offset %0d length %0d has no open candidate", start, offset, length));
          foreach (pool[i]) begin
            if (candidates[pool[i]].accept_cycle + 4000 > cycle) begin
              $display("  offset %0d: head %0d accepted at cycle %0d, %s %0d+%0d", key, candidates[pool[i]].head,
                       candidates[pool[i]].accept_cycle, candidates[pool[i]].paired ? "paired with" : "open",
                       candidates[pool[i]].match_start, candidates[pool[i]].match_length);
            end
          end
          return;
        end
        fault($sformatf("match start %0d offset %0d length %0d (head %0d): %s", start, offset, length,
                        candidates[first].head, first_text));
        found = first;
        parent[found] = -1;
      end

      // shift the matches along the chain
      slot = found;
      while (parent[slot] >= 0) begin
        prior = parent[slot];
        candidates[slot].match_start = candidates[prior].match_start;
        candidates[slot].match_length = candidates[prior].match_length;
        candidates[slot].match_cycle = candidates[prior].match_cycle;
        candidates[slot].match_pointer = candidates[prior].match_pointer;
        slot = prior;
      end
      back = (longint'(candidates[slot].head[POS_W-1:0]) - longint'(start)) & (SPACE - 1);
      candidates[slot].match_start = candidates[slot].head - back;
      candidates[slot].match_length = int'(length);
      candidates[slot].match_cycle = present_cycle;
      candidates[slot].match_pointer = pointer;
      candidates[found].paired = 1'b1;
      foreach (open_list[i]) begin
        if (open_list[i] == found) begin
          open_list.delete(i);
          break;
        end
      end
      paired_list.push_back(found);
      open_by_offset[key] = open_list;
      paired_by_offset[key] = paired_list;

      if (verbose) begin
        $display("match %0d+%0d offset %0d for head %0d accepted at cycle %0d, pointer %0d", candidates[slot].match_start,
                 length, offset, candidates[slot].head, candidates[slot].accept_cycle, pointer);
      end
      if (int'(length) == current_setting(1)) max_hits++;
      if ((candidates[slot].match_start + length) % BEAT_BYTES == 0 && candidates[slot].match_start + length <= pointer) arrival_ends++;
      if (candidates[slot].match_start - 1 - candidates[slot].offset < oldest(pointer)) window_ends++;
      matched++;
    endfunction

    // pieces that no step can span
    function int pieces(longint first, longint count, longint offset);
      longint head_cuts;
      longint hist_cuts;
      if (count <= 0) return 1;
      head_cuts = (first + count - 1) / LINE_BYTES - first / LINE_BYTES;
      hist_cuts = (first - offset + count - 1) / LINE_BYTES - (first - offset) / LINE_BYTES;
      return int'((offset % LINE_BYTES == 0) ? 1 + head_cuts : 1 + head_cuts + hist_cuts);
    endfunction

    // fewest steps for the matches
    function longint minimum_steps();
      longint total;
      longint back;
      longint forward;
      int max_low;
      int max_high;
      total = 0;
      foreach (candidates[i]) begin
        if (candidates[i].paired) begin
          in_force(1, candidates[i].accept_cycle, candidates[i].match_cycle, max_low, max_high);
          back = candidates[i].head - candidates[i].match_start;
          forward = candidates[i].match_length - back;
          total += pieces(candidates[i].match_start, back, candidates[i].offset);
          if (forward > 0 || candidates[i].match_length < max_low) total += pieces(candidates[i].head, forward, candidates[i].offset);
        end
      end
      return total;
    endfunction

    // closing checks
    function void closing(tally_t counters, bit check_accepted, bit check_dropped, bit check_outcomes);
      int lost;
      int must_expire;
      int can_expire;
      int can_short;
      int must_short;
      int min_low;
      int min_high;
      int max_low;
      int max_high;
      extension_t best;
      extension_t widest;
      bit cut;
      bit aged;
      int longest;
      lost = 0;
      must_expire = 0;
      can_expire = 0;
      can_short = 0;
      must_short = 0;
      foreach (candidates[i]) begin
        if (!candidates[i].paired) begin
          in_force(0, candidates[i].accept_cycle, cycle, min_low, min_high);
          in_force(1, candidates[i].accept_cycle, cycle, max_low, max_high);
          best = extension(candidates[i], arrival, max_low);
          widest = extension(candidates[i], arrival, max_high);
          cut = best.back_cut || best.forward_cut;
          aged = expirable(candidates[i], arrival);
          longest = best.back + best.forward;
          if (aged) can_expire++;
          if (cut || longest < min_high) can_short++;
          if (!aged && ((widest.reach < max_high) ? widest.reach : max_high) < min_low) must_short++;
          if (!cut && longest >= min_high) begin
            if (aged) begin
              must_expire++;
            end else begin
              lost++;
              if (lost <= 8) begin
                fault($sformatf("candidate head %0d offset %0d accepted at cycle %0d has no match, longest extension %0d+%0d",
                                candidates[i].head, candidates[i].offset, candidates[i].accept_cycle,
                                candidates[i].head - best.back, longest));
              end
            end
          end
        end
      end
      $display("model: %0d accepted, %0d dropped, %0d matched, %0d open (%0d may expire, %0d must expire, %0d may be short, %0d must be short)",
               accepted, dropped, matched, accepted - matched, can_expire, must_expire, can_short, must_short);
      $display("model: %0d matches at MAX_LEN, %0d end at a window edge, %0d end on a beat boundary", max_hits, window_ends, arrival_ends);
      if (lost > 0) fault($sformatf("%0d candidates ended without the match they must give", lost));
      if (check_accepted && counters.accepted != accepted) fault($sformatf("CAND_ACCEPTED %0d, model %0d", counters.accepted, accepted));
      if (check_dropped && counters.dropped != dropped) fault($sformatf("CAND_DROPPED %0d, model %0d", counters.dropped, dropped));
      if (counters.match_count != matched) fault($sformatf("MATCHES %0d, matches taken %0d", counters.match_count, matched));
      if (check_outcomes) begin
        if (counters.accepted != counters.match_count + counters.short_dropped + counters.expired) begin
          fault($sformatf("CAND_ACCEPTED %0d is not MATCHES %0d + SHORT_DROPPED %0d + EXPIRED %0d",
                          counters.accepted, counters.match_count, counters.short_dropped, counters.expired));
        end
        if (counters.expired < must_expire || counters.expired > can_expire) begin
          fault($sformatf("EXPIRED %0d outside %0d to %0d", counters.expired, must_expire, can_expire));
        end
        if (counters.short_dropped < must_short || counters.short_dropped > can_short) begin
          fault($sformatf("SHORT_DROPPED %0d outside %0d to %0d", counters.short_dropped, must_short, can_short));
        end
      end
    endfunction

  endclass

endpackage
