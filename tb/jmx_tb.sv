`timescale 1ns/1ps

module jmx_tb;

  import jmx_pkg::*;
  import jmx_model_pkg::*;
  import jmx_stream_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_MIN_LEN = 12'h014;
  localparam logic [11:0] REG_MAX_LEN = 12'h018;
  localparam logic [11:0] REG_STEPS = 12'h020;
  localparam logic [11:0] REG_BANK_CONFLICTS = 12'h024;
  localparam logic [11:0] REG_WRITE_CONFLICTS = 12'h028;
  localparam logic [11:0] REG_CAND_ACCEPTED = 12'h02c;
  localparam logic [11:0] REG_CAND_DROPPED = 12'h030;
  localparam logic [11:0] REG_EXPIRED = 12'h034;
  localparam logic [11:0] REG_MATCHES = 12'h038;
  localparam logic [11:0] REG_SHORT_DROPPED = 12'h03c;
  localparam logic [11:0] REG_CYCLES = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4a4d_5801;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(QUEUE_DEPTH), 8'(NSLOT * SLOT_CONTEXTS), 4'd0, 4'(NBUS)};

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int RULE_OKAY = 0;
  localparam int RULE_SLVERR = 1;
  localparam int RULE_EITHER = 2;

  typedef enum int {HELD_THROUGH, CUT_BY_RESET, DONE_BEFORE} reset_outcome_t;

  localparam real LEAD_NS = 0.02;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_valid = 1'b0;
  logic [BEAT_BITS-1:0] pkt_data = '0;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [POS_W-1:0] cand_hist = '0;
  logic [POS_W-1:0] cand_head = '0;
  logic match_valid;
  logic match_ready = 1'b0;
  logic [POS_W-1:0] match_start;
  logic [POS_W-1:0] match_offset;
  logic [LEN_W-1:0] match_len;
  logic axi_aresetn = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic div_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  jmx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_hist(cand_hist),
    .cand_head(cand_head),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_start(match_start),
    .match_offset(match_offset),
    .match_len(match_len),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .div_phase(div_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench objects
  jmx_random random;
  jmx_model model;
  jmx_source source;
  jmx_hasher hasher;

  string test_name = "";
  longint unsigned seed = 1;
  real period_ns = 0.853;
  real high_ns = 0.427;
  real low_ns = 0.426;

  longint cycle = 0;
  longint watchdog = 60000;
  longint trace_from = -1;
  longint trace_to = -1;
  event cycle_done;

  // stimulus settings
  typedef enum int {PKT_OFF, PKT_TWO_IN_THREE, PKT_RANDOM, PKT_ONCE} pkt_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  pkt_mode_t pkt_mode = PKT_OFF;
  int pkt_per_mille = 620;
  bit pkt_junk = 1'b0;
  bit pkt_recent[2] = '{1'b0, 1'b0};
  ready_mode_t ready_mode = READY_HIGH;
  int ready_per_mille = 700;
  bit cand_enable = 1'b0;
  bit cand_junk = 1'b0;
  bit offer_from_queue = 1'b0;

  // sampled just before each rising edge
  logic s_rst_n = 1'b0;
  logic s_aresetn = 1'b0;
  logic s_pkt_valid = 1'b0;
  logic [BEAT_BITS-1:0] s_pkt_data = '0;
  logic s_cand_valid = 1'b0;
  logic s_cand_ready = 1'b0;
  logic [POS_W-1:0] s_cand_hist = '0;
  logic [POS_W-1:0] s_cand_head = '0;
  logic s_match_valid = 1'b0;
  logic s_match_ready = 1'b0;
  logic [POS_W-1:0] s_match_start = '0;
  logic [POS_W-1:0] s_match_offset = '0;
  logic [LEN_W-1:0] s_match_len = '0;
  logic s_div_phase = 1'b0;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;
  logic [1:0] s_bresp = '0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic [31:0] s_rdata = '0;
  logic [1:0] s_rresp = '0;

  // core reset tracking
  bit core_in_reset = 1'b0;
  bit previous_reset_low = 1'b0;
  longint reset_from[$];
  longint reset_to[$];
  longint release_edge = 0;
  bit ready_seen = 1'b0;
  bit arm_core_reset = 1'b0;
  bit core_reset_fired = 1'b0;

  // CYCLES since the register block left its reset, until the first clear
  longint register_release = 0;
  longint cycles_cleared = FOREVER;

  // divider tracking
  bit divider_known = 1'b0;
  int both_low_edges = 0;
  bit both_low_previous = 1'b0;
  bit both_low_before_previous = 1'b0;
  logic previous_div_phase = 1'b0;

  // match port tracking
  bit match_presented = 1'b0;
  bit match_waiting = 1'b0;
  longint present_cycle = 0;
  longint present_arrival = 0;
  logic [POS_W-1:0] held_start = '0;
  logic [POS_W-1:0] held_offset = '0;
  logic [LEN_W-1:0] held_len = '0;
  int matches_taken = 0;
  int ready_low_cycles = 0;

  // axi tracking
  longint last_axi_edge = 0;
  bit axi_reset_previous = 1'b0;
  bit axi_reset_request = 1'b0;
  bit axi_release_request = 1'b0;
  bit b_waiting = 1'b0;
  logic [1:0] held_bresp = '0;
  bit r_waiting = 1'b0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  // write channel of the master
  bit write_request = 1'b0;
  bit write_busy = 1'b0;
  bit write_done = 1'b0;
  bit write_aborted = 1'b0;
  int write_phase = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_result = '0;
  bit write_hold_bready = 1'b0;
  bit write_arm_reset = 1'b0;
  bit write_address_done = 1'b0;
  bit write_data_done = 1'b0;
  bit write_visible = 1'b0;
  longint write_accept_edge = 0;
  longint write_visible_edge = 0;
  int write_accept_count = 0;
  int write_accept_dropped = 0;

  // read channel of the master
  bit read_request = 1'b0;
  bit read_busy = 1'b0;
  bit read_done = 1'b0;
  bit read_aborted = 1'b0;
  int read_phase = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_result = '0;
  logic [1:0] read_response = '0;
  bit read_hold_rready = 1'b0;
  bit read_arm_reset = 1'b0;
  bit read_visible = 1'b0;
  longint read_accept_edge = 0;
  longint read_visible_edge = 0;

  // matches taken, with their cycle from the start of a trial
  typedef struct {
    longint when;
    logic [POS_W-1:0] start;
    logic [POS_W-1:0] offset;
    logic [LEN_W-1:0] len;
  } taken_t;

  taken_t match_log[$];
  longint log_from = -1;

  // counter clears
  int clear_low[int];
  int clear_high[int];

  // configuration register index
  function automatic int setting_index(logic [11:0] address);
    case (address[11:2])
      REG_MIN_LEN[11:2]: return 0;
      REG_MAX_LEN[11:2]: return 1;
      REG_CTRL[11:2]: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic bit mapped(logic [11:0] address);
    case (address[11:2])
      REG_ID[11:2], REG_PARAMS[11:2], REG_CTRL[11:2], REG_MIN_LEN[11:2], REG_MAX_LEN[11:2],
      REG_STEPS[11:2], REG_BANK_CONFLICTS[11:2], REG_WRITE_CONFLICTS[11:2], REG_CAND_ACCEPTED[11:2],
      REG_CAND_DROPPED[11:2], REG_EXPIRED[11:2], REG_MATCHES[11:2], REG_SHORT_DROPPED[11:2], REG_CYCLES[11:2]:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return mapped(address) && address[11:2] >= REG_STEPS[11:2];
  endfunction

  function automatic int setting_value(int index, logic [31:0] data);
    return (index == 2) ? int'(data[0]) : int'(data[LEN_W-1:0]);
  endfunction

  // An access accepted before or during a core reset must answer SLVERR when its response
  // comes two cycles or more after the first reset edge. Closer to the edge either answer passes.
  function automatic int response_rule(longint accept, longint visible);
    int rule;
    rule = RULE_OKAY;
    foreach (reset_from[i]) begin
      if (visible < reset_from[i]) continue;
      if (accept >= reset_to[i] + 3) continue;
      if (accept >= reset_from[i] + 4 && accept < reset_to[i]) begin
        fault($sformatf("access accepted at cycle %0d, inside the core reset from cycle %0d", accept, reset_from[i]));
      end
      if (accept < reset_to[i] && visible >= reset_from[i] + 2) rule = RULE_SLVERR;
      else if (rule != RULE_SLVERR) rule = RULE_EITHER;
    end
    return rule;
  endfunction

  // Read data is not judged across a core reset, because the model drops the old settings.
  function automatic bit reset_since(longint from_cycle);
    foreach (reset_from[i]) begin
      if (reset_to[i] + 4 >= from_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_response(string kind, logic [11:0] address, logic [1:0] response, longint accept, longint visible);
    int rule;
    rule = response_rule(accept, visible);
    if (response != OKAY && response != SLVERR) begin
      fault($sformatf("%s of 0x%03x answered with response %0d", kind, address, response));
    end else if (rule == RULE_OKAY && response != OKAY) begin
      fault($sformatf("%s of 0x%03x answered SLVERR outside a core reset", kind, address));
    end else if (rule == RULE_SLVERR && response != SLVERR) begin
      fault($sformatf("%s of 0x%03x accepted at cycle %0d answered OKAY after the core reset began", kind, address, accept));
    end
  endfunction

  function automatic void check_read_data(logic [11:0] address, logic [31:0] data, logic [1:0] response, longint accept, longint visible);
    int index;
    if (response == SLVERR) begin
      if (data != 0) fault($sformatf("SLVERR read of 0x%03x returned 0x%08x", address, data));
      return;
    end
    // a clear accepted with the read leaves the read its old value
    if (address[11:2] == REG_CYCLES[11:2] && accept >= release_edge && accept <= cycles_cleared
        && longint'(data) != accept + 1 - register_release) begin
      fault($sformatf("CYCLES %0d at the read accepted at cycle %0d, expected %0d from the register release at cycle %0d (rst_n high from cycle %0d)",
                      data, accept, accept + 1 - register_release, register_release, release_edge));
    end
    if (reset_since(accept)) return;
    index = setting_index(address);
    if (!mapped(address)) begin
      if (data != 0) fault($sformatf("unmapped read of 0x%03x returned 0x%08x", address, data));
    end else if (address[11:2] == REG_ID[11:2]) begin
      if (data != ID_VALUE) fault($sformatf("ID read 0x%08x", data));
    end else if (address[11:2] == REG_PARAMS[11:2]) begin
      if (data != PARAMS_VALUE) fault($sformatf("PARAMS read 0x%08x, expected 0x%08x", data, PARAMS_VALUE));
    end else if (index >= 0) begin
      if ((index == 2 && data[31:1] != 0) || (index != 2 && data[31:LEN_W] != 0)
          || !model.possible(index, accept, visible, setting_value(index, data))) begin
        fault($sformatf("read of 0x%03x returned 0x%08x, not a value in force", address, data));
      end
    end
  endfunction

  // clock and sampling
  task automatic sample();
    s_rst_n = rst_n;
    s_aresetn = axi_aresetn;
    s_pkt_valid = pkt_valid;
    s_pkt_data = pkt_data;
    s_cand_valid = cand_valid;
    s_cand_ready = cand_ready;
    s_cand_hist = cand_hist;
    s_cand_head = cand_head;
    s_match_valid = match_valid;
    s_match_ready = match_ready;
    s_match_start = match_start;
    s_match_offset = match_offset;
    s_match_len = match_len;
    s_div_phase = div_phase;
    s_awvalid = axi_awvalid;
    s_awready = axi_awready;
    s_wvalid = axi_wvalid;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid;
    s_bready = axi_bready;
    s_bresp = axi_bresp;
    s_arvalid = axi_arvalid;
    s_arready = axi_arready;
    s_rvalid = axi_rvalid;
    s_rready = axi_rready;
    s_rdata = axi_rdata;
    s_rresp = axi_rresp;
  endtask

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.853;
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns - LEAD_NS);
      sample();
      #(LEAD_NS);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      engine();
      ->cycle_done;
    end
  end

  task automatic engine();
    longint arrival_before;
    longint beat_base;
    bit beat_taken;
    bit accepted;
    bit both_low;
    logic expected_phase;
    offer_t offer;
    int enable_low;
    int enable_high;

    cycle++;
    fault_cycle = cycle;
    model.cycle = cycle;
    if (cycle > watchdog) begin
      $display("BENCH FAIL cycle %0d: watchdog in %s", cycle, test_name);
      $finish;
    end

    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst_n %0d pkt %0d cand %0d/%0d %0d,%0d match %0d/%0d %0d,%0d,%0d div %0d aw %0d/%0d w %0d/%0d b %0d/%0d %0d ar %0d/%0d r %0d/%0d %0d %08x",
               cycle, s_rst_n, s_pkt_valid, s_cand_valid, s_cand_ready, s_cand_hist, s_cand_head,
               s_match_valid, s_match_ready, s_match_start, s_match_offset, s_match_len, s_div_phase,
               s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid, s_bready, s_bresp,
               s_arvalid, s_arready, s_rvalid, s_rready, s_rresp, s_rdata);
    end

    // core reset
    if (!s_rst_n) begin
      if (!core_in_reset) begin
        reset_from.push_back(cycle);
        reset_to.push_back(FOREVER);
      end
      core_in_reset = 1'b1;
      model.reset();
      hasher.reset();
      source.reset();
      match_presented = 1'b0;
      match_waiting = 1'b0;
      matches_taken = 0;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_to[reset_to.size() - 1] = cycle;
      release_edge = cycle;
      ready_seen = 1'b0;
      // the register block leaves its reset at an edge where clk_axi does not rise
      register_release = s_div_phase ? cycle + 1 : cycle;
      cycles_cleared = FOREVER;
    end
    if (previous_reset_low && cycle > 4) begin
      if (s_cand_ready) fault("cand_ready high during core reset");
      // the north end sees the reset after two spine crossings
      if (s_match_valid && cycle > reset_from[reset_from.size() - 1] + 3) fault("match_valid high during core reset");
    end
    previous_reset_low = !s_rst_n;

    // divider phase
    both_low = !s_rst_n && !s_aresetn;
    if (divider_known) begin
      if (both_low_previous) expected_phase = 1'b0;
      else if (both_low_before_previous) expected_phase = 1'b1;
      else expected_phase = !previous_div_phase;
      if (s_div_phase !== expected_phase) begin
        fault($sformatf("div_phase %0d, expected %0d", s_div_phase, expected_phase));
      end
    end
    both_low_edges = both_low ? both_low_edges + 1 : 0;
    if (both_low_edges >= 4) divider_known = 1'b1;
    both_low_before_previous = both_low_previous;
    both_low_previous = both_low;
    previous_div_phase = s_div_phase;

    // The candidate is judged after the beat of the same edge.
    arrival_before = model.arrival;
    beat_taken = 1'b0;
    beat_base = 0;
    if (s_pkt_valid && s_rst_n) begin
      beat_base = model.arrival;
      model.take_beat(s_pkt_data);
      beat_taken = 1'b1;
    end

    if (s_cand_valid && s_cand_ready && s_rst_n) begin
      accepted = model.judge(s_cand_hist, s_cand_head);
      if (offer_from_queue && hasher.queue.size() > 0) begin
        offer = hasher.queue.pop_front();
        if (offer.newest && !accepted) begin
          fault($sformatf("candidate for the newest bytes (hist %0d, head %0d) dropped", offer.hist, offer.head));
        end
        if (offer.expect_accept == 1 && !accepted) begin
          fault($sformatf("valid candidate (hist %0d, head %0d) dropped", offer.hist, offer.head));
        end
        if (offer.expect_accept == 2 && accepted) begin
          fault($sformatf("invalid candidate (hist %0d, head %0d) accepted by the model", offer.hist, offer.head));
        end
      end
    end
    if (beat_taken) hasher.take_beat(model, beat_base);

    if (match_waiting && s_rst_n) begin
      if (!s_match_valid || s_match_start != held_start || s_match_offset != held_offset || s_match_len != held_len) begin
        fault("match withdrawn or changed before match_ready");
      end
    end
    if (s_match_valid && s_rst_n) begin
      if (!match_presented) begin
        match_presented = 1'b1;
        present_cycle = cycle - 1;
        present_arrival = arrival_before;
      end
    end
    if (!s_match_valid && s_rst_n) model.output_idle(cycle);
    if (s_match_valid && s_match_ready && s_rst_n) begin
      model.take_match(s_match_start, s_match_offset, s_match_len, present_cycle, present_arrival);
      matches_taken++;
      if (log_from >= 0) match_log.push_back('{cycle - log_from, s_match_start, s_match_offset, s_match_len});
      match_presented = 1'b0;
    end
    match_waiting = s_match_valid && !s_match_ready && s_rst_n;
    held_start = s_match_start;
    held_offset = s_match_offset;
    held_len = s_match_len;

    // candidate readiness
    if (!core_in_reset && release_edge > 0) begin
      model.in_force(2, cycle - 16, cycle, enable_low, enable_high);
      if (s_cand_ready) ready_seen = 1'b1;
      if (cycle == release_edge + 9 && !ready_seen && enable_low == 1) begin
        fault("cand_ready still low 8 cycles after the core reset");
      end
      if (s_cand_ready && enable_high == 0) fault("cand_ready high while enable is low");
      if (!s_cand_ready && cycle > release_edge + 9 && enable_low == 1) begin
        ready_low_cycles++;
        // cand_ready may fall only while the candidate input queue is full
        if (model.accepted - model.matched < CAND_FIFO_DEPTH) begin
          fault($sformatf("cand_ready low with only %0d candidates open", model.accepted - model.matched));
        end
      end
    end

    // axi
    if (!axi_aresetn) axi_master_abort();
    if (s_div_phase && divider_known) axi_edge();
    if (div_phase && arm_core_reset && !core_reset_fired) begin
      if ((write_arm_reset && write_phase == 1 && axi_awvalid && axi_awready && axi_wvalid && axi_wready)
          || (read_arm_reset && read_phase == 1 && axi_arvalid && axi_arready)) begin
        rst_n = 1'b0;
        core_reset_fired = 1'b1;
      end
    end

    drive();
    model.end_cycle();
  endtask

  task automatic axi_master_abort();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    if (write_phase != 0) begin
      write_phase = 0;
      write_aborted = 1'b1;
      write_done = 1'b1;
    end
    if (read_phase != 0) begin
      read_phase = 0;
      read_aborted = 1'b1;
      read_done = 1'b1;
    end
  endtask

  task automatic axi_edge();
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    int index;

    // outputs during axi reset
    if (axi_reset_previous) begin
      if (s_awready || s_wready || s_bvalid || s_arready || s_rvalid) fault("slave ready or valid high during the AXI reset");
    end
    axi_reset_previous = !s_aresetn;

    if (!s_aresetn) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      axi_master_abort();
    end else begin
      aw_handshake = s_awvalid && s_awready;
      w_handshake = s_wvalid && s_wready;
      b_handshake = s_bvalid && s_bready;
      ar_handshake = s_arvalid && s_arready;
      r_handshake = s_rvalid && s_rready;

      // slave protocol
      if (s_awready != s_wready) fault("awready and wready differ");
      if (b_waiting && (!s_bvalid || s_bresp != held_bresp)) fault("write response withdrawn or changed before bready");
      if (r_waiting && (!s_rvalid || s_rresp != held_rresp || s_rdata != held_rdata)) fault("read response withdrawn or changed before rready");
      if (s_bvalid && write_phase != 2) fault("bvalid with no write outstanding");
      if (s_rvalid && read_phase != 2) fault("rvalid with no read outstanding");
      b_waiting = s_bvalid && !s_bready;
      held_bresp = s_bresp;
      r_waiting = s_rvalid && !s_rready;
      held_rresp = s_rresp;
      held_rdata = s_rdata;

      // write channel
      case (write_phase)
        1: begin
          if (aw_handshake) begin
            axi_awvalid = 1'b0;
            write_address_done = 1'b1;
          end
          if (w_handshake) begin
            axi_wvalid = 1'b0;
            write_data_done = 1'b1;
          end
          if (write_address_done && write_data_done) begin
            write_phase = 2;
            write_accept_edge = cycle;
            write_accept_count = model.accepted;
            write_accept_dropped = model.dropped;
            if (write_address[11:2] == REG_CYCLES[11:2] && write_strobe != 0 && cycles_cleared == FOREVER) cycles_cleared = cycle;
            index = setting_index(write_address);
            if (index >= 0 && write_strobe != 0) model.setting_write(index, setting_value(index, write_value));
          end
        end
        2: begin
          if (s_bvalid && !write_visible) begin
            write_visible = 1'b1;
            write_visible_edge = last_axi_edge;
          end
          if (b_handshake) begin
            axi_bready = 1'b0;
            write_result = s_bresp;
            write_phase = 0;
            write_done = 1'b1;
            check_response("write", write_address, s_bresp, write_accept_edge, write_visible_edge);
            index = setting_index(write_address);
            if (index >= 0 && write_strobe != 0) model.setting_done(index, s_bresp == OKAY);
          end
        end
        default: ;
      endcase

      // read channel
      case (read_phase)
        1: begin
          if (ar_handshake) begin
            axi_arvalid = 1'b0;
            read_phase = 2;
            read_accept_edge = cycle;
          end
        end
        2: begin
          if (s_rvalid && !read_visible) begin
            read_visible = 1'b1;
            read_visible_edge = last_axi_edge;
          end
          if (r_handshake) begin
            axi_rready = 1'b0;
            read_result = s_rdata;
            read_response = s_rresp;
            read_phase = 0;
            read_done = 1'b1;
            check_response("read", read_address, s_rresp, read_accept_edge, read_visible_edge);
            check_read_data(read_address, s_rdata, s_rresp, read_accept_edge, read_visible_edge);
          end
        end
        default: ;
      endcase

      // A new access starts only after an edge that sampled axi_aresetn high.
      if (axi_aresetn) begin
        if (write_phase == 0 && write_request) begin
          write_request = 1'b0;
          write_phase = 1;
          write_address_done = 1'b0;
          write_data_done = 1'b0;
          write_visible = 1'b0;
          axi_awvalid = 1'b1;
          axi_wvalid = 1'b1;
          axi_awaddr = write_address;
          axi_wdata = write_value;
          axi_wstrb = write_strobe;
        end
        if (read_phase == 0 && read_request) begin
          read_request = 1'b0;
          read_phase = 1;
          read_visible = 1'b0;
          axi_arvalid = 1'b1;
          axi_araddr = read_address;
        end
        axi_bready = write_phase == 2 && !write_hold_bready;
        axi_rready = read_phase == 2 && !read_hold_rready;
      end

      if (axi_reset_request) begin
        axi_reset_request = 1'b0;
        axi_aresetn = 1'b0;
        axi_master_abort();
      end
    end
    if (axi_release_request && !axi_aresetn) begin
      axi_release_request = 1'b0;
      axi_aresetn = 1'b1;
    end
    last_axi_edge = cycle;
  endtask

  // inputs for the next edge
  task automatic drive();
    bit beat;
    beat = 1'b0;
    case (pkt_mode)
      PKT_TWO_IN_THREE: beat = cycle % 3 != 2;
      PKT_RANDOM: beat = random.chance(pkt_per_mille);
      PKT_ONCE: begin
        beat = 1'b1;
        pkt_mode = PKT_OFF;
      end
      default: beat = 1'b0;
    endcase
    if (pkt_recent[0] && pkt_recent[1]) beat = 1'b0;
    if (!rst_n && !pkt_junk) beat = 1'b0;
    pkt_recent[1] = pkt_recent[0];
    pkt_recent[0] = beat;
    pkt_valid = beat;
    if (beat) begin
      if (rst_n) pkt_data = source.beat();
      else pkt_data = {random.next(), random.next(), random.next(), random.next()};
    end

    offer_from_queue = 1'b0;
    if (!rst_n && cand_junk) begin
      cand_valid = 1'b1;
      cand_hist = POS_W'(random.next());
      cand_head = POS_W'(random.next());
    end else if (cand_enable && hasher.queue.size() > 0) begin
      cand_valid = 1'b1;
      cand_hist = hasher.queue[0].hist;
      cand_head = hasher.queue[0].head;
      offer_from_queue = 1'b1;
    end else begin
      cand_valid = 1'b0;
    end

    case (ready_mode)
      READY_HIGH: match_ready = 1'b1;
      READY_LOW: match_ready = 1'b0;
      default: match_ready = random.chance(ready_per_mille);
    endcase
  endtask

  // test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] result,
                           input logic [3:0] strobe = 4'hf);
    while (write_busy) @(cycle_done);
    write_busy = 1'b1;
    write_address = address;
    write_value = value;
    write_strobe = strobe;
    write_done = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
    while (!write_done) @(cycle_done);
    result = write_result;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] result);
    while (read_busy) @(cycle_done);
    read_busy = 1'b1;
    read_address = address;
    read_done = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
    while (!read_done) @(cycle_done);
    value = read_result;
    result = read_response;
    read_busy = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hf);
    logic [1:0] result;
    axi_write(address, value, result, strobe);
    if (result != OKAY) fault($sformatf("write of 0x%03x answered %0d", address, result));
    if (is_counter(address) && strobe != 0 && result == OKAY) begin
      clear_low[int'(address)] = (address == REG_CAND_DROPPED) ? write_accept_dropped : write_accept_count;
      clear_high[int'(address)] = (address == REG_CAND_DROPPED) ? model.dropped : model.accepted;
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] result;
    axi_read(address, value, result);
    if (result != OKAY) fault($sformatf("read of 0x%03x answered %0d", address, result));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value != expected) fault($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  task automatic read_tally(output tally_t counters);
    logic [31:0] value;
    read_reg(REG_CAND_ACCEPTED, value);
    counters.accepted = int'(value);
    read_reg(REG_CAND_DROPPED, value);
    counters.dropped = int'(value);
    read_reg(REG_MATCHES, value);
    counters.match_count = int'(value);
    read_reg(REG_SHORT_DROPPED, value);
    counters.short_dropped = int'(value);
    read_reg(REG_EXPIRED, value);
    counters.expired = int'(value);
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
  endtask

  task automatic wait_queue_empty(int limit);
    int count;
    count = 0;
    while ((hasher.queue.size() > 0 || cand_valid) && count < limit) begin
      @(cycle_done);
      count++;
    end
    if (count >= limit) fault("candidates still waiting for cand_ready");
  endtask

  task automatic drain(output tally_t counters);
    pkt_mode = PKT_OFF;
    hasher.enable = 1'b0;
    ready_mode = READY_HIGH;
    wait_queue_empty(20000);
    cand_enable = 1'b0;
    settle(counters, 40, 150);
  endtask

  task automatic close_run(bit check_accepted = 1'b1, bit check_dropped = 1'b1);
    tally_t counters;
    logic [31:0] steps;
    logic [31:0] bank_conflicts;
    logic [31:0] write_conflicts;
    longint minimum;
    drain(counters);
    read_reg(REG_STEPS, steps);
    read_reg(REG_BANK_CONFLICTS, bank_conflicts);
    read_reg(REG_WRITE_CONFLICTS, write_conflicts);
    $display("counters: accepted %0d, dropped %0d, matches %0d, short %0d, expired %0d, steps %0d, bank conflicts %0d, write conflicts %0d",
             counters.accepted, counters.dropped, counters.match_count, counters.short_dropped, counters.expired,
             steps, bank_conflicts, write_conflicts);
    $display("cand_ready low in %0d enabled cycles, hash stage offered %0d and lost %0d to a full queue",
             ready_low_cycles, hasher.offered, hasher.lost);
    model.closing(counters, check_accepted, check_dropped, 1'b1);
    if (!clear_low.exists(int'(REG_STEPS))) begin
      minimum = model.minimum_steps() + counters.short_dropped;
      $display("STEPS %0d, at least %0d for the matches taken and the short extensions", steps, minimum);
      if (longint'(steps) < minimum) fault($sformatf("STEPS %0d below the %0d steps that the extensions need", steps, minimum));
    end
  endtask

  // step rate over a window that opens with the clears
  task automatic open_rate_window();
    write_reg(REG_CYCLES, 0);
    write_reg(REG_STEPS, 0);
  endtask

  // CYCLES is cleared before STEPS and read after it. The few cycles of write and
  // read latency therefore only add to CYCLES, which lowers the figure by well
  // under 0.1 percent over a window of several thousand cycles.
  task automatic print_rate(string figure);
    logic [31:0] steps;
    logic [31:0] cycles;
    real rate;
    read_reg(REG_STEPS, steps);
    read_reg(REG_CYCLES, cycles);
    rate = (cycles == 0) ? 0.0 : 100.0 * real'(steps) / (real'(NBUS) * real'(cycles));
    if (seed == 1) $display("FIGURE %s %0.1f", figure, rate);
    $display("step rate %0.1f percent, %0d steps in %0d cycles", rate, steps, cycles);
  endtask

  // crafted stimulus
  function automatic void push_offer(longint hist, longint head, int expect_accept);
    offer_t entry;
    entry.hist = hist[POS_W-1:0];
    entry.head = head[POS_W-1:0];
    entry.newest = 1'b0;
    entry.expect_accept = expect_accept;
    hasher.queue.push_back(entry);
  endfunction

  function automatic byte unsigned future_byte(longint position);
    if (position < source.count) return source.produced[position];
    return source.queued[position - source.count];
  endfunction

  function automatic longint next_position();
    return source.count + source.queued.size();
  endfunction

  function automatic void queue_random(int count);
    for (int i = 0; i < count; i++) source.queued.push_back(byte'(random.next() >> 24));
  endfunction

  function automatic void queue_fill(int count, byte unsigned value);
    for (int i = 0; i < count; i++) source.queued.push_back(value);
  endfunction

  // copy with unequal bytes on both sides
  function automatic longint queue_copy(longint distance, int length, bit closed = 1'b1);
    longint first;
    byte unsigned value;
    value = future_byte(next_position() - distance) ^ 8'h5a;
    source.queued.push_back(value);
    first = next_position();
    for (int i = 0; i < length; i++) source.queued.push_back(future_byte(next_position() - distance));
    if (closed) source.queued.push_back(future_byte(next_position() - distance) ^ 8'ha5);
    return first;
  endfunction

  task automatic send_queued();
    pkt_mode = PKT_TWO_IN_THREE;
    while (source.queued.size() > 0) @(cycle_done);
    pkt_mode = PKT_OFF;
    wait_cycles(3);
  endtask

  // wait for every extension to end
  task automatic settle(output tally_t counters, input int rounds = 40, input int spacing = 40);
    tally_t previous;
    bit settled;
    previous = '{accepted: -1, dropped: -1, match_count: -1, short_dropped: -1, expired: -1};
    settled = 1'b0;
    for (int round = 0; round < rounds && !settled; round++) begin
      wait_cycles(spacing);
      read_tally(counters);
      settled = counters.accepted == previous.accepted && counters.match_count == previous.match_count
                && counters.short_dropped == previous.short_dropped && counters.expired == previous.expired
                && counters.accepted == counters.match_count + counters.short_dropped + counters.expired
                && counters.match_count == matches_taken && !match_presented;
      previous = counters;
    end
    if (!settled) fault("the design did not drain");
  endtask

  task automatic wait_idle();
    tally_t counters;
    wait_queue_empty(20000);
    settle(counters);
  endtask

  task automatic wait_arrival(longint target);
    while (model.arrival < target) @(cycle_done);
  endtask

  // runs
  task automatic run_workload();
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    hasher.depth = 8;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    while (cycle < release_edge + 2000) @(cycle_done);
    open_rate_window();
    wait_arrival(SPACE + 45000);
    hasher.enable = 1'b0;
    wait_queue_empty(20000);
    print_rate("step_rate_pct");
    close_run();
  endtask

  task automatic run_early();
    source.mode = SOURCE_COPIES;
    source.distance_bits = 12;
    source.far_per_mille = 0;
    source.copy_max = 300;
    hasher.enable = 1'b1;
    hasher.newest_only = 1'b1;
    hasher.stride = 1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    while (cycle < release_edge + 2000) @(cycle_done);
    open_rate_window();
    wait_cycles(3000);
    hasher.enable = 1'b0;
    wait_queue_empty(2000);
    print_rate("early_step_rate_pct");
    close_run();
  endtask

  // single-step extensions on periodic data
  task automatic feed_single_steps(int cycles, int period, longint region);
    longint head;
    longint distance;
    for (int i = 0; i < cycles; i++) begin
      while (hasher.queue.size() < 8) begin
        head = model.arrival - 1 - random.below(1024);
        distance = period * random.range(1, 400);
        if (head % LINE_BYTES < 17 || (head - distance) % LINE_BYTES < 17) continue;
        if (head - distance - 20 < region) continue;
        push_offer(head - distance, head, 1);
      end
      @(cycle_done);
    end
  endtask

  task automatic run_stall();
    logic [31:0] steps_before;
    logic [31:0] steps_after;
    logic [31:0] bank_before;
    logic [31:0] bank_after;
    logic [31:0] write_before;
    logic [31:0] write_after;
    longint region;
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    wait_cycles(1500);

    // stall beyond one window
    ready_mode = READY_LOW;
    wait_cycles(7200);
    ready_mode = READY_HIGH;
    wait_cycles(800);

    // single steps while match_ready falls
    hasher.enable = 1'b0;
    wait_queue_empty(4000);
    write_reg(REG_MAX_LEN, 16);
    source.mode = SOURCE_PERIODIC;
    source.set_period(7);
    source.phase_base = source.count;
    region = source.count;
    wait_cycles(200);
    feed_single_steps(400, 7, region);
    ready_mode = READY_LOW;
    feed_single_steps(300, 7, region);
    read_reg(REG_STEPS, steps_before);
    read_reg(REG_BANK_CONFLICTS, bank_before);
    read_reg(REG_WRITE_CONFLICTS, write_before);
    feed_single_steps(200, 7, region);
    read_reg(REG_STEPS, steps_after);
    read_reg(REG_BANK_CONFLICTS, bank_after);
    read_reg(REG_WRITE_CONFLICTS, write_after);
    if (steps_after != steps_before) fault($sformatf("%0d steps granted with a full match queue", steps_after - steps_before));
    if (bank_after != bank_before || write_after != write_before) fault("conflicts counted while the match queue allows no grant");
    ready_mode = READY_HIGH;
    feed_single_steps(300, 7, region);
    ready_mode = READY_RANDOM;
    ready_per_mille = 300;
    feed_single_steps(300, 7, region);
    close_run();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [1:0] result;
    bit read_slverr;
    bit write_slverr;
    int attempts;
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_RANDOM;
    ready_per_mille = 800;
    cand_enable = 1'b1;
    pkt_junk = 1'b1;
    cand_junk = 1'b1;
    wait_cycles(1200);
    write_reg(REG_MIN_LEN, 5);
    write_reg(REG_MAX_LEN, 1000);
    wait_cycles(1000);

    // accesses at the reset edge
    read_slverr = 1'b0;
    write_slverr = 1'b0;
    attempts = 0;
    while ((!read_slverr || !write_slverr) && attempts < 4) begin
      logic [1:0] write_response;
      logic [1:0] read_response_value;
      logic [31:0] read_value;
      bit write_armed;
      attempts++;
      write_response = OKAY;
      read_response_value = OKAY;
      write_armed = !write_slverr;
      arm_core_reset = 1'b1;
      core_reset_fired = 1'b0;
      write_arm_reset = !write_slverr;
      read_arm_reset = !read_slverr;
      fork
        if (!write_slverr) axi_write(REG_MIN_LEN, 9, write_response);
        if (!read_slverr) axi_read(REG_MAX_LEN, read_value, read_response_value);
        begin
          while (!core_reset_fired) @(cycle_done);
          write_arm_reset = 1'b0;
          read_arm_reset = 1'b0;
          wait_cycles(24);

          // first cycle after release
          rst_n = 1'b1;
          arm_core_reset = 1'b0;
          push_offer(8, 40, 0);
          if (!read_busy) begin
            fork
              expect_reg(REG_CTRL, 1);
            join_none
          end
        end
      join
      if (write_armed && write_response == SLVERR) write_slverr = 1'b1;
      if (read_response_value == SLVERR) read_slverr = 1'b1;
      $display("core reset %0d at cycle %0d: write %s %0d, read %0d", attempts, reset_from[reset_from.size() - 1],
               write_armed ? "armed" : "idle", write_response, read_response_value);
      while (read_busy) @(cycle_done);
      fork
        expect_reg(REG_MIN_LEN, (write_armed && write_response == OKAY) ? 9 : 4);
        expect_reg(REG_MAX_LEN, 2047);
      join
      read_reg(REG_CYCLES, value);
      if (value > cycle - release_edge + 4) fault($sformatf("CYCLES %0d after a reset %0d cycles ago", value, cycle - release_edge));
      read_reg(REG_CAND_ACCEPTED, value);
      if (value > model.accepted) fault($sformatf("CAND_ACCEPTED %0d after the reset, model %0d", value, model.accepted));
      read_reg(REG_MATCHES, value);
      if (value > matches_taken + QUEUE_DEPTH) fault($sformatf("MATCHES %0d after the reset", value));
      wait_cycles(1500);
    end
    if (!read_slverr) fault("no read was accepted at the start of a core reset");
    if (!write_slverr) fault("no write was accepted at the start of a core reset");

    // CYCLES read at once after a release on either divider phase
    for (int phase = 0; phase < 2; phase++) begin
      while (div_phase !== 1'(phase)) @(cycle_done);
      rst_n = 1'b0;
      wait_cycles(20);
      rst_n = 1'b1;
      read_reg(REG_CYCLES, value);
      $display("core reset released at cycle %0d with div_phase %0d: CYCLES %0d at the read accepted at cycle %0d",
               release_edge, phase, value, read_accept_edge);
      wait_cycles(300);
    end

    // responses held across a reset
    write_reg(REG_MIN_LEN, 6);
    read_hold_rready = 1'b1;
    write_hold_bready = 1'b1;
    fork
      begin
        axi_read(REG_MIN_LEN, value, result);
        if (result != OKAY || value != 6) fault($sformatf("held read response %0d, 0x%08x", result, value));
      end
      begin
        axi_write(REG_MAX_LEN, 1234, result);
        if (result != OKAY) fault($sformatf("held write response %0d", result));
      end
      begin
        while (!(read_phase == 2 && read_visible && write_phase == 2 && write_visible)) @(cycle_done);
        wait_cycles(6);
        rst_n = 1'b0;
        wait_cycles(20);
        rst_n = 1'b1;
        wait_cycles(6);
        read_hold_rready = 1'b0;
        write_hold_bready = 1'b0;
      end
    join
    expect_reg(REG_MIN_LEN, 4);
    expect_reg(REG_MAX_LEN, 2047);
    pkt_junk = 1'b0;
    cand_junk = 1'b0;
    wait_cycles(2000);
    close_run();
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    logic [1:0] result;
    int matches_before;
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    wait_cycles(1000);
    write_reg(REG_MIN_LEN, 6);
    write_reg(REG_MAX_LEN, 1500);
    wait_cycles(800);

    // accesses cut by axi reset
    read_hold_rready = 1'b1;
    write_hold_bready = 1'b1;
    fork
      axi_read(REG_MIN_LEN, value, result);
      axi_write(REG_CTRL, 1, result);
      begin
        wait_cycles(12);
        matches_before = matches_taken;
        axi_reset_request = 1'b1;
        while (axi_aresetn) @(cycle_done);
        wait_cycles(40);
        read_hold_rready = 1'b0;
        write_hold_bready = 1'b0;
        axi_release_request = 1'b1;
      end
    join
    if (!read_aborted || !write_aborted) fault("accesses were not cut by the AXI reset");
    if (matches_taken == matches_before) fault("no match during the AXI reset");

    // first clk_axi cycle after release
    fork
      expect_reg(REG_MIN_LEN, 6);
      write_reg(REG_CTRL, 1);
    join
    expect_reg(REG_MAX_LEN, 1500);
    wait_cycles(1500);
    close_run();
  endtask

  task automatic run_both_reset();
    logic [31:0] value;
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    wait_cycles(1500);
    write_reg(REG_MIN_LEN, 7);
    wait_cycles(200);

    // both resets, released together
    axi_reset_request = 1'b1;
    while (axi_aresetn) @(cycle_done);
    wait_cycles(3);
    rst_n = 1'b0;
    wait_cycles(25 + random.below(2));
    push_offer(3, 70, 0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    fork
      expect_reg(REG_MIN_LEN, 4);
      write_reg(REG_MAX_LEN, 1800);
    join
    expect_reg(REG_MAX_LEN, 1800);
    read_reg(REG_CYCLES, value);
    if (value > cycle - release_edge + 4) fault($sformatf("CYCLES %0d after a reset %0d cycles ago", value, cycle - release_edge));
    wait_cycles(1500);
    close_run();
  endtask

  // Edge 0 is the first clk_axi edge after the valid rises, and without a reset the slave
  // takes the access at edge 2. An access taken at the first edge that samples rst_n low
  // counts as taken before the reset, and so does a response launched at that edge.
  task automatic reset_edge_trial(input bit write, input int offset, output reset_outcome_t outcome);
    logic [31:0] setting;
    logic [31:0] update;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] result;
    longint zero;
    longint first_low;
    longint accept;
    longint visible;
    bit finished;
    string kind;
    kind = write ? string'("write") : string'("read");
    setting = 32'(200 + offset);
    update = 32'(1200 + offset);
    write_reg(REG_MAX_LEN, setting);

    // the next edge is a clk_axi edge
    while (div_phase !== 1'b1) @(cycle_done);
    zero = cycle + 15;
    first_low = zero + offset;
    finished = 1'b0;
    fork
      begin
        while (cycle < zero - 3) @(cycle_done);
        if (write) axi_write(REG_MAX_LEN, update, result);
        else axi_read(REG_MAX_LEN, value, result);
        finished = 1'b1;
      end
      begin
        while (cycle < first_low - 1) @(cycle_done);
        rst_n = 1'b0;
        wait_cycles(20);
        rst_n = 1'b1;
      end

      // handshakes at the ports
      while (!finished) begin
        @(cycle_done);
        if (s_div_phase && cycle > first_low && (core_in_reset || cycle <= register_release)
            && ((s_arvalid && s_arready) || (s_awvalid && s_awready) || (s_wvalid && s_wready))) begin
          fault($sformatf("%s at offset %0d taken at cycle %0d, after rst_n was first sampled low at cycle %0d and before the register block left reset",
                          kind, offset, cycle, first_low));
        end
      end
    join

    // response and value
    accept = write ? write_accept_edge : read_accept_edge;
    visible = write ? write_visible_edge : read_visible_edge;
    if (accept > first_low) outcome = HELD_THROUGH;
    else if (visible > first_low) outcome = CUT_BY_RESET;
    else outcome = DONE_BEFORE;
    if (result != ((outcome == CUT_BY_RESET) ? SLVERR : OKAY)) begin
      fault($sformatf("%s at offset %0d taken at cycle %0d and answered at cycle %0d, rst_n first low at cycle %0d: response %0d",
                      kind, offset, accept, visible, first_low, result));
    end
    if (write) begin
      read_reg(REG_MAX_LEN, value);
      expected = (outcome == HELD_THROUGH) ? update : 32'(MAX_LEN_RESET);
    end else begin
      expected = (outcome == HELD_THROUGH) ? 32'(MAX_LEN_RESET) : (outcome == CUT_BY_RESET) ? 0 : setting;
    end
    if (value != expected) begin
      fault($sformatf("%s at offset %0d, %s: MAX_LEN reads %0d, expected %0d",
                      kind, offset, outcome.name(), value, expected));
    end
  endtask

  task automatic reset_edge_series();
    reset_outcome_t outcome;
    int count[reset_outcome_t];
    string kind;
    for (int write = 0; write < 2; write++) begin
      kind = (write == 1) ? string'("write") : string'("read");
      count.delete();
      count[HELD_THROUGH] = 0;
      count[CUT_BY_RESET] = 0;
      count[DONE_BEFORE] = 0;
      for (int offset = -10; offset <= 11; offset++) begin
        reset_edge_trial(write == 1, offset, outcome);
        count[outcome]++;
      end
      $display("reset edge %s: %0d held through the reset, %0d cut by it with SLVERR, %0d answered before it",
               kind, count[HELD_THROUGH], count[CUT_BY_RESET], count[DONE_BEFORE]);
      foreach (count[each]) begin
        if (count[each] == 0) fault($sformatf("reset edge %s: no trial %s", kind, each.name()));
      end
    end
  endtask

  task automatic run_reset_edge();
    reset_edge_series();
    close_run();
  endtask

  task automatic run_axi();
    logic [31:0] first;
    logic [31:0] second;
    longint edge_first;
    longint edge_second;
    logic [31:0] read_value;
    logic [1:0] read_result_value;
    logic [1:0] write_result_value;
    logic [11:0] unmapped[8] = '{12'h008, 12'h00c, 12'h01c, 12'h044, 12'h048, 12'h080, 12'h400, 12'hffc};

    // identity and map
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_PARAMS, PARAMS_VALUE);
    expect_reg(12'h003, ID_VALUE);
    expect_reg(REG_CTRL, 1);
    expect_reg(REG_MIN_LEN, 4);
    expect_reg(REG_MAX_LEN, 2047);
    foreach (unmapped[i]) expect_reg(unmapped[i], 0);
    read_reg(REG_CYCLES, first);
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hffff_ffff);
    expect_reg(REG_CTRL, 1);
    expect_reg(REG_MIN_LEN, 4);
    expect_reg(REG_MAX_LEN, 2047);
    read_reg(REG_CYCLES, second);
    if (second <= first) fault("CYCLES cleared by a write to an unmapped address");

    // CYCLES counts every core cycle
    read_reg(REG_CYCLES, first);
    edge_first = read_accept_edge;
    wait_cycles(37);
    read_reg(REG_CYCLES, second);
    edge_second = read_accept_edge;
    if (longint'(second - first) != edge_second - edge_first) begin
      fault($sformatf("CYCLES advanced %0d over %0d cycles", second - first, edge_second - edge_first));
    end

    // length settings and strobes
    write_reg(REG_MIN_LEN, 7);
    expect_reg(REG_MIN_LEN, 7);
    write_reg(REG_MAX_LEN, 1500);
    expect_reg(REG_MAX_LEN, 1500);
    write_reg(REG_MIN_LEN, 32'hffff_f806);
    expect_reg(REG_MIN_LEN, 6);
    write_reg(REG_MAX_LEN, 32'h8000_0400);
    expect_reg(REG_MAX_LEN, 12'h400);
    write_reg(REG_MIN_LEN, 9, 4'b0000);
    expect_reg(REG_MIN_LEN, 6);
    write_reg(REG_MAX_LEN, 32'h0000_0123, 4'b0100);
    expect_reg(REG_MAX_LEN, 12'h123);
    read_reg(REG_CYCLES, first);
    write_reg(REG_CYCLES, 0, 4'b0000);
    read_reg(REG_CYCLES, second);
    if (second <= first) fault("CYCLES cleared by a write with no strobe");
    write_reg(REG_MIN_LEN, 4);
    write_reg(REG_MAX_LEN, 2047);

    // traffic
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    hasher.junk_per_mille = 250;
    pkt_mode = PKT_RANDOM;
    ready_mode = READY_RANDOM;
    cand_enable = 1'b1;
    wait_cycles(1500);

    // enable low keeps candidates out
    write_reg(REG_CTRL, 0);
    expect_reg(REG_CTRL, 0);
    wait_cycles(400);
    if (hasher.queue.size() == 0) fault("no candidate waited while enable was low");
    write_reg(REG_CTRL, 1);
    begin
      int count;
      count = 0;
      while (!s_cand_ready && count < 24) begin
        @(cycle_done);
        count++;
      end
      if (count >= 24) fault("cand_ready did not rise after enable");
    end
    wait_cycles(500);

    // same-cycle write and read
    fork
      axi_write(REG_MIN_LEN, 8, write_result_value);
      axi_read(REG_MIN_LEN, read_value, read_result_value);
    join
    if (write_accept_edge != read_accept_edge) begin
      fault($sformatf("write and read of MIN_LEN accepted at cycles %0d and %0d", write_accept_edge, read_accept_edge));
    end else if (read_value != 4) begin
      fault($sformatf("read in the cycle of a write returned 0x%08x, expected the old value 4", read_value));
    end
    expect_reg(REG_MIN_LEN, 8);
    write_reg(REG_MIN_LEN, 4);
    read_reg(REG_CYCLES, first);
    edge_first = read_accept_edge;
    wait_cycles(20);
    fork
      axi_write(REG_CYCLES, 0, write_result_value);
      axi_read(REG_CYCLES, read_value, read_result_value);
    join
    if (write_accept_edge != read_accept_edge) begin
      fault($sformatf("write and read of CYCLES accepted at cycles %0d and %0d", write_accept_edge, read_accept_edge));
    end else if (longint'(read_value - first) != read_accept_edge - edge_first) begin
      fault($sformatf("read of CYCLES in the cycle of its clear returned %0d, expected %0d", read_value, longint'(first) + read_accept_edge - edge_first));
    end
    edge_first = write_accept_edge;
    read_reg(REG_CYCLES, second);
    if (longint'(second) > read_accept_edge - edge_first + 8 || longint'(second) + 8 < read_accept_edge - edge_first) begin
      fault($sformatf("CYCLES %0d, %0d cycles after its clear", second, read_accept_edge - edge_first));
    end

    // clear while counting
    write_reg(REG_CAND_DROPPED, 0);
    wait_cycles(1200);
    begin
      tally_t counters;
      int low;
      int high;
      hasher.junk_per_mille = 0;
      drain(counters);
      low = model.dropped - clear_high[int'(REG_CAND_DROPPED)];
      high = model.dropped - clear_low[int'(REG_CAND_DROPPED)];
      $display("CAND_DROPPED %0d after its clear, model %0d to %0d", counters.dropped, low, high);
      if (counters.dropped < low || counters.dropped > high) fault($sformatf("CAND_DROPPED %0d outside %0d to %0d", counters.dropped, low, high));
      model.closing(counters, 1'b1, 1'b0, 1'b1);
    end
  endtask

  // single-step extensions on period-7 data below a stopped arrival pointer
  function automatic void push_single_steps(int count, longint region);
    longint head;
    longint distance;
    int made;
    made = 0;
    while (made < count) begin
      head = model.arrival - 1 - random.below(20000);
      distance = 7 * random.range(1, 400);
      if (head % LINE_BYTES < 17 || (head - distance) % LINE_BYTES < 17) continue;
      if (head - distance - 20 < region) continue;
      push_offer(head - distance, head, 1);
      made++;
    end
  endfunction

  // exactly one match taken while match_ready is otherwise low
  task automatic take_one_match();
    while (!s_match_valid) @(cycle_done);
    ready_mode = READY_HIGH;
    @(cycle_done);
    ready_mode = READY_LOW;
    @(cycle_done);
  endtask

  // With match_ready low the grants stop only when the 32 queue entries are full,
  // and the four entries of the north stage are full behind them.
  task automatic wait_grants_stop(input string when, output logic [31:0] steps, output logic [31:0] queued);
    logic [31:0] previous;
    int rounds;
    read_reg(REG_STEPS, previous);
    rounds = 0;
    do begin
      wait_cycles(30);
      steps = previous;
      read_reg(REG_STEPS, previous);
      rounds++;
    end while (steps != previous && rounds < 40);
    read_reg(REG_MATCHES, queued);
    if (rounds >= 40) fault($sformatf("%s: grants did not stop with match_ready low", when));
    if (longint'(queued) - matches_taken != QUEUE_DEPTH + NORTH_DEPTH) begin
      fault($sformatf("%s: %0d matches wait with match_ready low, expected %0d (queue and north stage full)",
                      when, longint'(queued) - matches_taken, QUEUE_DEPTH + NORTH_DEPTH));
    end
  endtask

  task automatic expect_queue_full(string when, longint steps_from, longint matches_from);
    logic [31:0] steps;
    logic [31:0] queued;
    wait_grants_stop(when, steps, queued);
    if (longint'(steps) - steps_from != longint'(queued) - matches_from) begin
      fault($sformatf("%s: %0d steps for %0d single-step matches", when, longint'(steps) - steps_from, longint'(queued) - matches_from));
    end
  endtask

  task automatic run_queue();
    longint region;
    longint base;
    longint far;
    logic [31:0] steps_from;
    logic [31:0] matches_from;
    logic [31:0] expired_from;
    logic [31:0] expired;
    tally_t counters;
    int waits;

    // period-7 history beyond the expiry age
    source.mode = SOURCE_PERIODIC;
    source.set_period(7);
    source.phase_base = 0;
    region = 0;
    pkt_mode = PKT_TWO_IN_THREE;
    wait_arrival(EXPIRY_LINE_AGE * LINE_BYTES + 4 * LINE_BYTES);
    pkt_mode = PKT_OFF;
    wait_cycles(12);
    base = model.arrival;
    ready_mode = READY_LOW;
    cand_enable = 1'b1;
    write_reg(REG_MAX_LEN, 16);
    read_reg(REG_STEPS, steps_from);
    read_reg(REG_MATCHES, matches_from);
    read_reg(REG_EXPIRED, expired_from);

    // fill the match queue, both stores and the input queue
    push_single_steps(126, region);
    expect_queue_full("queue filled", steps_from, matches_from);

    // one match out, one grant in, with the candidate behind it
    waits = 0;
    while (hasher.queue.size() > 0 && waits < 40) begin
      take_one_match();
      expect_queue_full($sformatf("after %0d single takes", waits + 1), steps_from, matches_from);
      waits++;
    end
    if (hasher.queue.size() > 0) fault("candidates still offered after 40 single takes");

    // An expired candidate enters the full input queue behind young ones, which
    // must keep their own age.
    push_offer(base - WINDOW_BYTES + 3, base - 50, 1);
    push_single_steps(3, region);
    for (int i = 0; i < 8; i++) begin
      take_one_match();
      expect_queue_full($sformatf("expired candidate, take %0d", i + 1), steps_from, matches_from);
    end
    ready_mode = READY_HIGH;
    wait_idle();
    read_reg(REG_EXPIRED, expired);
    if (expired - expired_from != 1) fault($sformatf("%0d contexts expired, expected the one candidate past the expiry age", expired - expired_from));

    // Candidates for the first half of a line, sent with the beat that holds them.
    // The period restarts at the line, so each backward phase stops there, and the
    // forward phase waits on a line whose second half is not sent until all have
    // ended. Long extensions and expired candidates write backward and new contexts
    // into both stores meanwhile, and the number of candidates moves the last
    // forward context from one round to the next. Past 31 candidates a head is
    // offered again with another history position, which takes forward contexts
    // to the upper entries of the stores. The expired candidates come at random
    // spacing, so that their new contexts fall at different points of the queue.
    write_reg(REG_MAX_LEN, 2047);
    for (int round = 0; round < 32; round++) begin
      int count;
      for (int i = 0; i < 8; i++) begin
        far = model.arrival - 3000 - random.below(20000);
        push_offer(far - 7 * random.range(300, 2000), far, 1);
      end
      wait_cycles(40);
      while (model.arrival % LINE_BYTES != 0 || model.arrival % 7 == 0) begin
        pkt_mode = PKT_ONCE;
        wait_cycles(4);
      end
      base = model.arrival;
      source.jumps.push_back(base);
      count = 14 + 5 * round % 41;
      for (int i = 0; i < count; i++) begin
        push_offer(1 + i % 31 + 7 * random.range(2000, 18000), base + 1 + i % 31, 1);
      end
      pkt_mode = PKT_ONCE;
      for (int i = 0; i < 24; i++) begin
        wait_cycles(random.range(1, 5));
        push_offer(base - WINDOW_BYTES + LINE_BYTES + random.below(LINE_BYTES), base - 100 - random.below(1000), 1);
      end
      wait_queue_empty(100);
      settle(counters, 120, 40);
      if (model.arrival != base + BEAT_BYTES) fault("bench: beats sent during the half-line pause");
    end
    close_run();
  endtask

  // Copies of one line, then a fresh line whose lower half is the copy with byte 7
  // changed. Candidates at byte 8 of the fresh line, with their history at byte 8
  // of a copy, end their backward phase in one step, and the forward step runs to
  // the end of the lower half. The upper half differs at byte 32, so a forward
  // step granted after it is written ends on the same byte.
  function automatic void queue_half_line(input int count, input int spacing, output longint base,
                                          output longint hists[$], output byte unsigned upper[$]);
    byte unsigned copy[LINE_BYTES];
    foreach (copy[j]) copy[j] = byte'(random.next() >> 24);
    queue_random(int'((LINE_BYTES - next_position() % LINE_BYTES) % LINE_BYTES));
    hists.delete();
    for (int k = 0; k < count; k++) begin
      hists.push_back(next_position() + 8);
      foreach (copy[j]) source.queued.push_back(copy[j]);
      queue_random(LINE_BYTES * (spacing - 1));
    end
    base = next_position();
    for (int j = 0; j < BEAT_BYTES; j++) source.queued.push_back((j == 7) ? copy[j] ^ 8'h5a : copy[j]);
    upper.delete();
    for (int j = BEAT_BYTES; j < LINE_BYTES; j++) upper.push_back((j == BEAT_BYTES) ? copy[j] ^ 8'ha5 : copy[j]);
  endfunction

  // With match_ready low the first candidates fill the match queue, and the rest
  // load the stores as backward contexts. A take lets one grant through, and a
  // backward step gives its entry back when it returns, so grants go on in
  // round-robin order until a forward step ends. Each extension takes one
  // backward and one forward step, so STEPS tells when every waiting context
  // is forward.
  task automatic fill_forward(input longint base, input longint hists[$], input int first, output int takes);
    logic [31:0] steps_from;
    logic [31:0] matches_from;
    logic [31:0] steps;
    logic [31:0] queued;
    longint ended;
    longint open;
    longint turned;
    ready_mode = READY_LOW;
    read_reg(REG_STEPS, steps_from);
    read_reg(REG_MATCHES, matches_from);
    foreach (hists[i]) begin
      if (i == first) begin
        wait_queue_empty(4000);
        wait_grants_stop("forward fill, queue", steps, queued);
      end
      push_offer(hists[i], base + 8, 1);
    end
    wait_queue_empty(4000);

    takes = 0;
    forever begin
      wait_grants_stop($sformatf("forward fill, take %0d", takes), steps, queued);
      ended = longint'(queued - matches_from);
      open = hists.size() - ended;
      turned = longint'(steps - steps_from) - 2 * ended;
      if (turned == open) break;
      if (turned > open || takes >= NSLOT * SLOT_CONTEXTS) begin
        fault($sformatf("forward fill: %0d steps for %0d ended and %0d waiting extensions", steps - steps_from, ended, open));
        break;
      end
      // every other take one cycle later, so that both slots get the free entry
      wait_cycles(takes % 2);
      take_one_match();
      takes++;
    end
  endtask

  // Both stores hold forward contexts that wait on the newest half line with
  // packets stopped, eligible only through the settled pointers, while the match
  // queue is full. Candidates past the expiry age are then loaded into the entries
  // that the takes freed and end without a step, so the last entry loaded in each
  // store is backward while the forward contexts still wait.
  task automatic run_forward_entries();
    longint base;
    longint hists[$];
    byte unsigned upper[$];
    logic [31:0] expired_from;
    logic [31:0] expired;
    tally_t counters;
    int takes;
    source.mode = SOURCE_RANDOM;
    pkt_mode = PKT_TWO_IN_THREE;
    wait_arrival(EXPIRY_LINE_AGE * LINE_BYTES + 4 * LINE_BYTES);
    pkt_mode = PKT_OFF;
    wait_cycles(12);
    cand_enable = 1'b1;
    upper.delete();
    for (int round = 0; round < 3; round++) begin
      foreach (upper[i]) source.queued.push_back(upper[i]);
      queue_half_line(QUEUE_DEPTH + NORTH_DEPTH + NSLOT * SLOT_CONTEXTS, 1, base, hists, upper);
      send_queued();
      if (model.arrival != base + BEAT_BYTES) fault("bench: the lower half is not the newest beat");
      fill_forward(base, hists, QUEUE_DEPTH + NORTH_DEPTH, takes);

      read_reg(REG_EXPIRED, expired_from);
      for (int i = 0; i < CAND_FIFO_DEPTH; i++) begin
        push_offer(base - WINDOW_BYTES + LINE_BYTES + random.below(LINE_BYTES), base - 100 - random.below(1000), 1);
      end
      wait_queue_empty(400);
      wait_cycles(40);
      ready_mode = READY_HIGH;
      settle(counters, 40, 40);
      read_reg(REG_EXPIRED, expired);
      if (expired - expired_from != CAND_FIFO_DEPTH) begin
        fault($sformatf("%0d contexts expired, expected the %0d candidates past the expiry age", expired - expired_from, CAND_FIFO_DEPTH));
      end
      if (model.arrival != base + BEAT_BYTES) fault("bench: beats sent while forward contexts waited");
      $display("forward entries round %0d: %0d forward contexts waited after %0d takes", round, NSLOT * SLOT_CONTEXTS - takes, takes);
    end
    close_run();
  endtask

  // One trial from both resets released together. The copies lie eight lines
  // apart, so every step reads only the bank of the half-written line, and the
  // later beats go to the other seven banks, one every third cycle so that the
  // pointers do not settle while they arrive.
  task automatic line_wait_trial(input int count, input int first, input int lead, input bit beats,
                                 input longint unsigned state, output taken_t log[$]);
    longint base;
    longint hists[$];
    byte unsigned upper[$];
    byte unsigned later[$];
    int later_beats;
    int takes;
    axi_reset_request = 1'b1;
    while (axi_aresetn) @(cycle_done);
    wait_cycles(3);
    rst_n = 1'b0;
    wait_cycles(25);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    wait_cycles(12);
    random.state = state;
    cand_enable = 1'b1;
    match_log.delete();
    log_from = cycle;

    source.mode = SOURCE_RANDOM;
    queue_half_line(count, NBANK, base, hists, upper);
    send_queued();
    if (model.arrival != base + BEAT_BYTES) fault("bench: the lower half is not the newest beat");
    fill_forward(base, hists, first, takes);
    later_beats = 2 * (NBANK - 1);
    for (int i = 0; i < later_beats * BEAT_BYTES; i++) later.push_back(byte'(random.next() >> 24));
    wait_cycles(20);

    if (lead > 0) begin
      ready_mode = READY_HIGH;
      wait_cycles(lead);
    end
    foreach (upper[i]) source.queued.push_back(upper[i]);
    pkt_mode = PKT_ONCE;
    for (int i = 0; i < later_beats; i++) begin
      wait_cycles(3);
      // the queue opens once the upper half is readable
      if (i == 2) ready_mode = READY_HIGH;
      if (beats) begin
        for (int j = 0; j < BEAT_BYTES; j++) source.queued.push_back(later[i * BEAT_BYTES + j]);
        pkt_mode = PKT_ONCE;
      end
    end
    close_run();
    log = match_log;
    log_from = -1;
    $display("half-line trial: %0d candidates, %0d before the queue filled, %0d takes, queue open %0d cycles ahead, %0d beats after the line",
             count, first, takes, lead, beats ? later_beats : 0);
  endtask

  // Each trial is made twice from reset, with and without beats after the upper
  // half. A forward context is eligible once the last beat of its head line is
  // readable, and the later beats neither hold its banks nor change the bytes or
  // the count of its step, so the matches must leave at the same cycles in the
  // same order.
  task automatic run_half_line_beats();
    taken_t still[$];
    taken_t moving[$];
    longint unsigned state;
    int counts[6] = '{44, 60, 100, 100, 100, 100};
    int firsts[6] = '{36, 36, 36, 44, 36, 44};
    int leads[6] = '{0, 0, 0, 16, 32, 48};
    foreach (counts[p]) begin
      state = random.state;
      line_wait_trial(counts[p], firsts[p], leads[p], 1'b0, state, still);
      line_wait_trial(counts[p], firsts[p], leads[p], 1'b1, state, moving);
      if (still.size() != moving.size()) begin
        fault($sformatf("trial %0d: %0d matches without beats after the line and %0d with them", p, still.size(), moving.size()));
      end
      foreach (still[i]) begin
        if (i < moving.size() && still[i] != moving[i]) begin
          fault($sformatf("trial %0d: match %0d is %0d+%0d offset %0d at cycle %0d without beats after the line, %0d+%0d offset %0d at cycle %0d with them",
                          p, i, still[i].start, still[i].len, still[i].offset, still[i].when,
                          moving[i].start, moving[i].len, moving[i].offset, moving[i].when));
          break;
        end
      end
    end
  endtask

  // history bytes near the window edge
  task automatic run_expiry();
    longint segment_first;
    longint segment;
    longint head;
    longint hist;
    longint target;
    int made;
    segment_first = 131008;
    source.mode = SOURCE_PERIODIC;
    source.set_period(61);
    source.phase_base = 0;
    for (int k = 0; k < 26; k++) source.jumps.push_back(segment_first + 2560 * k);
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    made = 0;

    // Every head starts a phase, so a history position that is a multiple of the period matches it.
    for (int k = 0; k < 26; k++) begin
      segment = segment_first + 2560 * k;
      wait_arrival(segment + 2432);
      for (int i = 0; i < 4; i++) begin
        head = segment + 61 * i;
        target = (1880 + random.below(158)) * LINE_BYTES;
        hist = (model.arrival - target) / 61 * 61;
        if (hist < 0 || hist + 2100 > segment_first) continue;
        push_offer(hist, head, 1);
        made++;
      end
    end
    $display("expiry: %0d candidates", made);
    close_run();
  endtask

  // A candidate at the start of a fresh line is sent with the beat that holds its
  // lower half, and the upper half follows 8 to 39 cycles later, twice for each
  // gap so that both slots see it. The forward phase waits on the half-written
  // line, and the extension ends where the upper half begins. The upper half of
  // the history line repeats the bytes that the bank held at that row one wrap
  // earlier, so a step that read the upper half before its write would find
  // equal bytes and run on to the line end.
  // The backward step reads the lines below the head line and the history line,
  // and the history line lies 3 to 6 lines below the head line. The only write
  // that can meet a step is then the upper half of the head line, and the forward
  // step, eligible only once that half is written or no beat is in the write path,
  // never meets it, so no slot cycle is lost.
  task automatic half_written_lines();
    longint hist_line;
    longint head_line;
    longint distance;
    logic [31:0] value;
    int gap;
    tally_t counters;
    if (model.arrival < SPACE + LINE_BYTES) fault("bench: half-written lines before the first wrap");
    source.mode = SOURCE_RANDOM;
    write_reg(REG_BANK_CONFLICTS, 0);
    write_reg(REG_WRITE_CONFLICTS, 0);
    for (int round = 0; round < 64; round++) begin
      gap = 8 + round / 2;
      queue_random(int'((LINE_BYTES - next_position() % LINE_BYTES) % LINE_BYTES));
      hist_line = next_position();
      distance = LINE_BYTES * (3 + round % 4);
      head_line = hist_line + distance;
      queue_random(BEAT_BYTES);
      for (int j = BEAT_BYTES; j < LINE_BYTES; j++) source.queued.push_back(future_byte(head_line + j - SPACE));
      queue_random(int'(distance) - LINE_BYTES - 1);
      source.queued.push_back(future_byte(hist_line - 1) ^ 8'h5a);
      send_queued();
      if (model.arrival != head_line) fault("bench: head line not at the arrival pointer");

      // lower half with the candidate, upper half after the gap
      for (int j = 0; j < BEAT_BYTES; j++) source.queued.push_back(future_byte(hist_line + j));
      push_offer(hist_line, head_line, 1);
      pkt_mode = PKT_ONCE;
      wait_cycles(gap);
      source.queued.push_back(future_byte(hist_line + BEAT_BYTES) ^ 8'ha5);
      queue_random(BEAT_BYTES - 1);
      pkt_mode = PKT_ONCE;
      wait_cycles(2);
      if (model.arrival != head_line + LINE_BYTES) fault("bench: upper half not taken");
      wait_queue_empty(100);
      settle(counters, 40, 16);
    end
    read_reg(REG_BANK_CONFLICTS, value);
    if (value != 0) fault($sformatf("BANK_CONFLICTS %0d with one extension on a half-written line", value));
    read_reg(REG_WRITE_CONFLICTS, value);
    if (value != 0) fault($sformatf("WRITE_CONFLICTS %0d with one extension on a half-written line", value));
    source.mode = SOURCE_COPIES;
  endtask

  task automatic run_limits();
    longint base;
    longint first;
    longint copy_head;
    longint far_head;
    int lengths[3] = '{19, 20, 21};
    longint heads[3];
    logic [31:0] value;
    ready_mode = READY_HIGH;
    cand_enable = 1'b1;
    source.mode = SOURCE_RANDOM;

    // short history
    push_offer(0, 0, 2);
    push_offer(5, 10, 2);
    wait_idle();
    queue_random(256);
    send_queued();
    base = model.arrival;
    push_offer(10, base, 2);
    push_offer(10, base + 40, 2);
    push_offer(50, 50, 2);
    push_offer(60, 50, 2);
    push_offer(SPACE - 100, 100, 2);
    push_offer(0, 100, 1);
    push_offer(31, base - 1, 1);
    wait_idle();

    // MAX_LEN limits
    queue_random(64);
    source.queued.push_back(8'h11);
    first = next_position();
    queue_fill(5000, 8'h00);
    source.queued.push_back(8'h22);
    queue_random(100);
    send_queued();
    for (int round = 0; round < 3; round++) begin
      push_offer(first + 2999, first + 3000, 1);
      push_offer(first, first + 1, 1);
      push_offer(first + 10 - 300, first + 10, 1);
      wait_idle();
      write_reg(REG_MAX_LEN, (round == 0) ? 777 : (round == 1) ? 64 : 2047);
    end

    // MIN_LEN limits
    queue_random(600);
    foreach (lengths[i]) begin
      heads[i] = queue_copy(300 + 17 * i, lengths[i]);
      queue_random(40);
    end
    send_queued();
    write_reg(REG_MIN_LEN, 20);
    foreach (heads[i]) push_offer(heads[i] - 300 - 17 * i, heads[i], 1);
    wait_idle();
    queue_random(50);
    copy_head = queue_copy(99, 1);
    queue_random(50);
    send_queued();
    write_reg(REG_MIN_LEN, 1);
    push_offer(copy_head - 99, copy_head, 1);
    wait_idle();

    // MIN_LEN above one lane run
    queue_random(400);
    heads[0] = queue_copy(900, 150);
    queue_random(40);
    heads[1] = queue_copy(1300, 250);
    queue_random(40);
    send_queued();
    write_reg(REG_MIN_LEN, 200);
    push_offer(heads[0] - 900, heads[0], 1);
    push_offer(heads[1] - 1300, heads[1], 1);
    wait_idle();
    write_reg(REG_MIN_LEN, 4);

    // forward end at the pointer
    queue_random(70);
    copy_head = queue_copy(2500, 96 + int'((BEAT_BYTES - (next_position() + 1) % BEAT_BYTES) % BEAT_BYTES), 1'b0);
    send_queued();
    if (model.arrival % BEAT_BYTES != 0 || source.count != model.arrival) fault("bench: pause not on the copy end");
    push_offer(copy_head + 10 - 2500, copy_head + 10, 1);
    push_offer(copy_head + 90 - 2500, copy_head + 90, 1);
    wait_idle();

    // traffic past one wrap
    source.mode = SOURCE_COPIES;
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_RANDOM;
    wait_arrival(SPACE + 6000);
    hasher.enable = 1'b0;
    wait_queue_empty(4000);
    ready_mode = READY_HIGH;

    // window edge and oldest positions
    // One at a time, so that the candidates alternate between the slots and
    // both step pipelines see a backward phase cut by the window edge.
    for (int k = 0; k < 6; k++) begin
      queue_random(40 + 7 * k);
      far_head = queue_copy(130200 - 24 * k, 400) + 300;
      queue_random(64 - int'(next_position() % 32));
      send_queued();
      wait_cycles(40);
      push_offer(far_head - 130200 + 24 * k, far_head, 1);
      wait_idle();
    end
    base = model.arrival;
    push_offer(base - WINDOW_BYTES, base - 100, 1);
    push_offer(base - WINDOW_BYTES - 1, base - 100, 2);
    push_offer(base - WINDOW_BYTES - 5, base - WINDOW_BYTES, 2);
    push_offer(base - WINDOW_BYTES, base - WINDOW_BYTES + 1, 1);
    push_offer(base - SPACE + 1, base - 10, 2);
    push_offer(base, base - 10, 2);
    push_offer(base - 2037 * LINE_BYTES, base - 3, 1);
    wait_idle();

    // no write conflict without packets
    write_reg(REG_WRITE_CONFLICTS, 0);
    for (int i = 0; i < 300; i++) begin
      while (hasher.queue.size() < 4) begin
        longint head;
        head = base - 1 - random.below(60000);
        push_offer(head - 1 - random.below(60000), head, 1);
      end
      @(cycle_done);
    end
    wait_idle();
    read_reg(REG_WRITE_CONFLICTS, value);
    if (value != 0) fault($sformatf("WRITE_CONFLICTS %0d with no packet written", value));

    // no conflict with one extension
    write_reg(REG_BANK_CONFLICTS, 0);
    write_reg(REG_WRITE_CONFLICTS, 0);
    for (int i = 0; i < 12; i++) begin
      longint head;
      head = base - 1 - random.below(60000);
      push_offer(head - 1 - random.below(60000), head, 1);
      wait_idle();
    end
    read_reg(REG_BANK_CONFLICTS, value);
    if (value != 0) fault($sformatf("BANK_CONFLICTS %0d with one extension at a time", value));
    read_reg(REG_WRITE_CONFLICTS, value);
    if (value != 0) fault($sformatf("WRITE_CONFLICTS %0d with one extension at a time", value));

    half_written_lines();

    // more traffic before the end
    hasher.enable = 1'b1;
    pkt_mode = PKT_TWO_IN_THREE;
    ready_mode = READY_RANDOM;
    wait_cycles(800);
    close_run();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = (trace_from < 0) ? -1 : trace_from + 100;
    random = new(seed);
    model = new();
    model.verbose = $test$plusargs("verbose");
    source = new(random);
    hasher = new(random);
    case (test_name)
      "expiry", "stall", "workload": watchdog = 40000;
      "limits": watchdog = 60000;
      "core_reset": watchdog = 40000;
      "queue": watchdog = 80000;
      "forward_entries": watchdog = 40000;
      "half_line_beats": watchdog = 60000;
      default: watchdog = 20000;
    endcase
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "workload": run_workload();
      "early": run_early();
      "stall": run_stall();
      "core_reset": begin
        reset_edge_series();
        run_core_reset();
      end
      "axi_reset": run_axi_reset();
      "both_reset": run_both_reset();
      "reset_edge": run_reset_edge();
      "limits": run_limits();
      "axi": run_axi();
      "expiry": run_expiry();
      "queue": run_queue();
      "forward_entries": run_forward_entries();
      "half_line_beats": run_half_line_beats();
      default: fault($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d cycles, %0d matches", cycle, model.matched);
    fault_summary();
    if (fault_count > 0) $display("BENCH FAIL %0d faults", fault_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
