`timescale 1ns/1ps

package jmx_stream_pkg;

  import jmx_pkg::*;
  import jmx_model_pkg::*;

  class jmx_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

  endclass

  typedef enum int {
    SOURCE_COPIES,
    SOURCE_PERIODIC,
    SOURCE_RANDOM
  } source_mode_t;

  // packet data source
  class jmx_source;

    jmx_random random;
    source_mode_t mode;
    byte unsigned produced[];
    longint count;

    int literal_max;
    int copy_min;
    int copy_max;
    int distance_bits;
    int far_per_mille;

    int literal_left;
    int copy_left;
    longint distance;

    byte unsigned pattern[];
    longint phase_base;
    longint jumps[$];

    byte unsigned queued[$];

    function new(jmx_random generator);
      random = generator;
      produced = new[1 << 18];
      mode = SOURCE_COPIES;
      literal_max = 160;
      copy_min = 16;
      copy_max = 600;
      distance_bits = 17;
      far_per_mille = 60;
      pattern = new[61];
      foreach (pattern[i]) pattern[i] = byte'(i + 1);
      reset();
    endfunction

    function void reset();
      count = 0;
      literal_left = 0;
      copy_left = 0;
      distance = 1;
      phase_base = 0;
      jumps.delete();
      queued.delete();
    endfunction

    function void set_period(int period);
      pattern = new[period];
      foreach (pattern[i]) pattern[i] = byte'(i + 1);
    endfunction

    function longint pick_distance();
      int bits;
      longint low;
      longint result;
      if (random.chance(far_per_mille)) begin
        result = WINDOW_BYTES - 1 - random.below(12000);
      end else begin
        bits = random.below(distance_bits);
        low = longint'(1) << bits;
        result = low + random.below(int'(low));
      end
      if (result > WINDOW_BYTES - 600) result = WINDOW_BYTES - 600 - random.below(64);
      if (result > count) result = count;
      if (result < 1) result = 1;
      return result;
    endfunction

    function byte unsigned next_byte();
      byte unsigned value;
      if (queued.size() > 0) begin
        value = queued.pop_front();
      end else if (mode == SOURCE_PERIODIC) begin
        if (jumps.size() > 0 && count == jumps[0]) begin
          phase_base = count;
          void'(jumps.pop_front());
        end
        value = pattern[(count - phase_base) % pattern.size()];
      end else if (mode == SOURCE_RANDOM) begin
        value = byte'(random.next() >> 24);
      end else begin
        if (literal_left == 0 && copy_left == 0) begin
          literal_left = random.range(0, literal_max);
          if (count >= copy_min) begin
            copy_left = random.range(copy_min, copy_max);
            distance = pick_distance();
          end
        end
        if (literal_left > 0) begin
          literal_left--;
          value = byte'(random.next() >> 24);
        end else begin
          copy_left--;
          value = (count >= distance) ? produced[count - distance] : byte'(random.next() >> 24);
        end
      end
      if (count >= produced.size()) produced = new[produced.size() * 2](produced);
      produced[count] = value;
      count++;
      return value;
    endfunction

    function logic [BEAT_BITS-1:0] beat();
      logic [BEAT_BITS-1:0] data;
      for (int i = 0; i < BEAT_BYTES; i++) data[8*i +: 8] = next_byte();
      return data;
    endfunction

  endclass

  typedef struct {
    logic [POS_W-1:0] hist;
    logic [POS_W-1:0] head;
    bit newest;
    int expect_accept;
  } offer_t;

  // hash stage
  class jmx_hasher;

    jmx_random random;
    longint latest[16384];
    offer_t queue[$];

    bit enable;
    int stride;
    int depth;
    int collision_per_mille;
    int junk_per_mille;
    bit newest_only;

    int offered;
    int lost;

    function new(jmx_random generator);
      random = generator;
      enable = 1'b0;
      stride = 4;
      depth = 8;
      collision_per_mille = 150;
      junk_per_mille = 0;
      newest_only = 1'b0;
      reset();
    endfunction

    function void reset();
      foreach (latest[i]) latest[i] = -1;
      queue.delete();
      offered = 0;
      lost = 0;
    endfunction

    function int hash(int unsigned key);
      int unsigned product;
      product = key * 32'h9e37_79b1;
      return int'(product >> 18);
    endfunction

    function void offer(longint hist, longint head, bit newest);
      offer_t entry;
      entry.hist = hist[POS_W-1:0];
      entry.head = head[POS_W-1:0];
      entry.newest = newest;
      entry.expect_accept = 0;
      // A waiting offer gives way to a newer one, which the port allows while cand_ready is low.
      if (newest_only) begin
        queue.delete();
      end else if (queue.size() >= depth) begin
        lost++;
        return;
      end
      queue.push_back(entry);
      offered++;
    endfunction

    // after the model took the beat
    function void take_beat(jmx_model model, longint base);
      longint first;
      longint previous;
      int unsigned key;
      int index;
      bit equal;
      bit picked;
      first = (base >= 3) ? base - 3 : 0;
      picked = 1'b0;
      for (longint p = first; p + 3 < base + BEAT_BYTES; p++) begin
        key = {model.at(p + 3), model.at(p + 2), model.at(p + 1), model.at(p)};
        index = hash(key);
        previous = latest[index];
        if (enable && p % stride == 0 && previous >= 0 && previous < p) begin
          equal = model.at(previous) == model.at(p)
                  && model.at(previous + 1) == model.at(p + 1)
                  && model.at(previous + 2) == model.at(p + 2)
                  && model.at(previous + 3) == model.at(p + 3);
          if (newest_only) begin
            if (!picked && p >= base && equal && model.arrival - previous < WINDOW_BYTES - 2 * LINE_BYTES) begin
              offer(previous, p, 1'b1);
              picked = 1'b1;
            end
          end else if (model.arrival - previous < SPACE - BEAT_BYTES && (equal || random.chance(collision_per_mille))) begin
            offer(previous, p, 1'b0);
          end
        end
        latest[index] = p;
      end
      if (enable && random.chance(junk_per_mille)) begin
        offer(random.below(int'(SPACE)), random.below(int'(SPACE)), 1'b0);
      end
    endfunction

  endclass

endpackage
