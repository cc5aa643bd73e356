module jmx_top
  import jmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pkt_valid,
  input  logic [BEAT_BITS-1:0] pkt_data,
  input  logic                 cand_valid,
  output logic                 cand_ready,
  input  logic [POS_W-1:0]     cand_hist,
  input  logic [POS_W-1:0]     cand_head,
  output logic                 match_valid,
  input  logic                 match_ready,
  output logic [POS_W-1:0]     match_start,
  output logic [POS_W-1:0]     match_offset,
  output logic [LEN_W-1:0]     match_len,
  input  logic                 axi_aresetn,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 div_phase,
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */ // scan_in[7:4] feed the top's own chains, stitched by scan insertion
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  localparam int INDEX_W = POS_W - $clog2(BEAT_BYTES);

  // resets
  logic south_rst_n;
  logic register_rst_n;
  logic part_rst_n;
  logic north_rst_n;

  jmx_reset_pipe u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .div_phase      (div_phase),
    .south_rst_n    (south_rst_n),
    .register_rst_n (register_rst_n),
    .part_rst_n     (part_rst_n),
    .north_rst_n    (north_rst_n)
  );

  // clocks
  logic clk_axi;
  logic axi_hold;
  logic axi_idle;

  jmx_clock_divider u_clock_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .axi_idle    (axi_idle),
    .test_mode   (test_mode),
    .clk_axi     (clk_axi),
    .div_phase   (div_phase),
    .axi_hold    (axi_hold)
  );

  // packet input
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic [INDEX_W-1:0]   beat_index;
  logic [INDEX_W-1:0]   arrival_next;
  logic [INDEX_W-1:0]   valid_beats;

  jmx_packet_input u_packet_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .south_rst_n  (south_rst_n),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .arrival_next (arrival_next),
    .valid_beats  (valid_beats)
  );

  // write path
  logic [NBANK-1:0]          wr_valid;
  logic [1:0][ROW_W-1:0]     wr_row;
  logic [1:0]                wr_half;
  logic [1:0][BEAT_BITS-1:0] wr_data;

  jmx_write_path u_write_path (
    .clk        (clk),
    .rst_n      (south_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .wr_valid   (wr_valid),
    .wr_row     (wr_row),
    .wr_half    (wr_half),
    .wr_data    (wr_data)
  );

  // candidate input
  logic             enable;
  logic             cin_valid;
  logic [POS_W-1:0] cin_head;
  logic [POS_W-1:0] cin_hist;
  logic             cin_credit;
  logic             cand_accepted;
  logic             cand_dropped;

  jmx_candidate_input u_candidate_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .south_rst_n  (south_rst_n),
    .enable       (enable),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_hist    (cand_hist),
    .cand_head    (cand_head),
    .arrival_next (arrival_next),
    .valid_beats  (valid_beats),
    .cin_valid    (cin_valid),
    .cin_head     (cin_head),
    .cin_hist     (cin_hist),
    .cin_credit   (cin_credit),
    .accepted     (cand_accepted),
    .dropped      (cand_dropped)
  );

  // hub
  logic [LEN_W-1:0]                 min_len;
  logic [LEN_W-1:0]                 max_len;
  logic [NBANK-1:0]                 hrd_valid;
  logic [NBANK-1:0][ROW_W-1:0]      hrd_row;
  logic [NBANK-1:0][BUS_W-1:0]      hrd_bus;
  logic [NBANK-1:0]                 crd_valid;
  logic [NBANK-1:0][ROW_W-1:0]      crd_row;
  logic [NBANK-1:0][BUS_W-1:0]      crd_bus;
  logic [NBANK-1:0][BYTE_W-1:0]     crd_rot;
  logic [NBANK-1:0][BYTE_W-1:0]     crd_first;
  logic [NBANK-1:0][RUN_W-1:0]      crd_count;
  logic [NBANK-1:0]                 crd_dir;
  logic [NBANK-1:0]                 res_valid;
  logic [NBANK-1:0][RUN_W-1:0]      res_run;
  logic [NBANK-1:0]                 res_full;
  logic                             mq_valid;
  logic [POS_W-1:0]                 mq_start;
  logic [POS_W-1:0]                 mq_offset;
  logic [LEN_W-1:0]                 mq_len;
  logic                             mq_credit;
  logic [1:0]                       ev_steps;
  logic [1:0]                       ev_bank_conflicts;
  logic [1:0]                       ev_write_conflicts;
  logic [1:0]                       ev_expired;
  logic [1:0]                       ev_matches;
  logic [1:0]                       ev_short;

  jmx_hub u_hub (
    .clk                (clk),
    .rst_n              (south_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .cin_valid          (cin_valid),
    .cin_head           (cin_head),
    .cin_hist           (cin_hist),
    .cin_credit         (cin_credit),
    .cfg_min_len        (min_len),
    .cfg_max_len        (max_len),
    .hrd_valid          (hrd_valid),
    .hrd_row            (hrd_row),
    .hrd_bus            (hrd_bus),
    .crd_valid          (crd_valid),
    .crd_row            (crd_row),
    .crd_bus            (crd_bus),
    .crd_rot            (crd_rot),
    .crd_first          (crd_first),
    .crd_count          (crd_count),
    .crd_dir            (crd_dir),
    .res_valid          (res_valid),
    .res_run            (res_run),
    .res_full           (res_full),
    .mq_valid           (mq_valid),
    .mq_start           (mq_start),
    .mq_offset          (mq_offset),
    .mq_len             (mq_len),
    .mq_credit          (mq_credit),
    .ev_steps           (ev_steps),
    .ev_bank_conflicts  (ev_bank_conflicts),
    .ev_write_conflicts (ev_write_conflicts),
    .ev_expired         (ev_expired),
    .ev_matches         (ev_matches),
    .ev_short           (ev_short)
  );

  // partitions, bank b in pair b/2, west for even b
  logic [NBANK-1:0]                 line_valid;
  logic [NBANK-1:0][BUS_W-1:0]      line_bus;
  logic [NBANK-1:0][LINE_BITS-1:0]  line_data;
  logic [NBUS*LINE_BITS-1:0]        tap_data;
  logic [NBANK-1:0][3:0]            part_scan_in;
  logic [NBANK-1:0][3:0]            part_scan_out;

  jmx_part u_part_l0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[0]),
    .wr_row     (wr_row[0]),
    .wr_half    (wr_half[0]),
    .wr_data    (wr_data[0]),
    .hrd_valid  (hrd_valid[0]),
    .hrd_row    (hrd_row[0]),
    .hrd_bus    (hrd_bus[0]),
    .crd_valid  (crd_valid[0]),
    .crd_row    (crd_row[0]),
    .crd_bus    (crd_bus[0]),
    .crd_rot    (crd_rot[0]),
    .crd_first  (crd_first[0]),
    .crd_count  (crd_count[0]),
    .crd_dir    (crd_dir[0]),
    .line_valid (line_valid[0]),
    .line_bus   (line_bus[0]),
    .line_data  (line_data[0]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[0]),
    .res_run    (res_run[0]),
    .res_full   (res_full[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[0]),
    .scan_out   (part_scan_out[0])
  );

  jmx_part u_part_r0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[1]),
    .wr_row     (wr_row[0]),
    .wr_half    (wr_half[0]),
    .wr_data    (wr_data[0]),
    .hrd_valid  (hrd_valid[1]),
    .hrd_row    (hrd_row[1]),
    .hrd_bus    (hrd_bus[1]),
    .crd_valid  (crd_valid[1]),
    .crd_row    (crd_row[1]),
    .crd_bus    (crd_bus[1]),
    .crd_rot    (crd_rot[1]),
    .crd_first  (crd_first[1]),
    .crd_count  (crd_count[1]),
    .crd_dir    (crd_dir[1]),
    .line_valid (line_valid[1]),
    .line_bus   (line_bus[1]),
    .line_data  (line_data[1]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[1]),
    .res_run    (res_run[1]),
    .res_full   (res_full[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[1]),
    .scan_out   (part_scan_out[1])
  );

  jmx_part u_part_l1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[2]),
    .wr_row     (wr_row[0]),
    .wr_half    (wr_half[0]),
    .wr_data    (wr_data[0]),
    .hrd_valid  (hrd_valid[2]),
    .hrd_row    (hrd_row[2]),
    .hrd_bus    (hrd_bus[2]),
    .crd_valid  (crd_valid[2]),
    .crd_row    (crd_row[2]),
    .crd_bus    (crd_bus[2]),
    .crd_rot    (crd_rot[2]),
    .crd_first  (crd_first[2]),
    .crd_count  (crd_count[2]),
    .crd_dir    (crd_dir[2]),
    .line_valid (line_valid[2]),
    .line_bus   (line_bus[2]),
    .line_data  (line_data[2]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[2]),
    .res_run    (res_run[2]),
    .res_full   (res_full[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[2]),
    .scan_out   (part_scan_out[2])
  );

  jmx_part u_part_r1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[3]),
    .wr_row     (wr_row[0]),
    .wr_half    (wr_half[0]),
    .wr_data    (wr_data[0]),
    .hrd_valid  (hrd_valid[3]),
    .hrd_row    (hrd_row[3]),
    .hrd_bus    (hrd_bus[3]),
    .crd_valid  (crd_valid[3]),
    .crd_row    (crd_row[3]),
    .crd_bus    (crd_bus[3]),
    .crd_rot    (crd_rot[3]),
    .crd_first  (crd_first[3]),
    .crd_count  (crd_count[3]),
    .crd_dir    (crd_dir[3]),
    .line_valid (line_valid[3]),
    .line_bus   (line_bus[3]),
    .line_data  (line_data[3]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[3]),
    .res_run    (res_run[3]),
    .res_full   (res_full[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[3]),
    .scan_out   (part_scan_out[3])
  );

  jmx_part u_part_l2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[4]),
    .wr_row     (wr_row[1]),
    .wr_half    (wr_half[1]),
    .wr_data    (wr_data[1]),
    .hrd_valid  (hrd_valid[4]),
    .hrd_row    (hrd_row[4]),
    .hrd_bus    (hrd_bus[4]),
    .crd_valid  (crd_valid[4]),
    .crd_row    (crd_row[4]),
    .crd_bus    (crd_bus[4]),
    .crd_rot    (crd_rot[4]),
    .crd_first  (crd_first[4]),
    .crd_count  (crd_count[4]),
    .crd_dir    (crd_dir[4]),
    .line_valid (line_valid[4]),
    .line_bus   (line_bus[4]),
    .line_data  (line_data[4]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[4]),
    .res_run    (res_run[4]),
    .res_full   (res_full[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[4]),
    .scan_out   (part_scan_out[4])
  );

  jmx_part u_part_r2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[5]),
    .wr_row     (wr_row[1]),
    .wr_half    (wr_half[1]),
    .wr_data    (wr_data[1]),
    .hrd_valid  (hrd_valid[5]),
    .hrd_row    (hrd_row[5]),
    .hrd_bus    (hrd_bus[5]),
    .crd_valid  (crd_valid[5]),
    .crd_row    (crd_row[5]),
    .crd_bus    (crd_bus[5]),
    .crd_rot    (crd_rot[5]),
    .crd_first  (crd_first[5]),
    .crd_count  (crd_count[5]),
    .crd_dir    (crd_dir[5]),
    .line_valid (line_valid[5]),
    .line_bus   (line_bus[5]),
    .line_data  (line_data[5]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[5]),
    .res_run    (res_run[5]),
    .res_full   (res_full[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[5]),
    .scan_out   (part_scan_out[5])
  );

  jmx_part u_part_l3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[6]),
    .wr_row     (wr_row[1]),
    .wr_half    (wr_half[1]),
    .wr_data    (wr_data[1]),
    .hrd_valid  (hrd_valid[6]),
    .hrd_row    (hrd_row[6]),
    .hrd_bus    (hrd_bus[6]),
    .crd_valid  (crd_valid[6]),
    .crd_row    (crd_row[6]),
    .crd_bus    (crd_bus[6]),
    .crd_rot    (crd_rot[6]),
    .crd_first  (crd_first[6]),
    .crd_count  (crd_count[6]),
    .crd_dir    (crd_dir[6]),
    .line_valid (line_valid[6]),
    .line_bus   (line_bus[6]),
    .line_data  (line_data[6]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[6]),
    .res_run    (res_run[6]),
    .res_full   (res_full[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[6]),
    .scan_out   (part_scan_out[6])
  );

  jmx_part u_part_r3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .wr_valid   (wr_valid[7]),
    .wr_row     (wr_row[1]),
    .wr_half    (wr_half[1]),
    .wr_data    (wr_data[1]),
    .hrd_valid  (hrd_valid[7]),
    .hrd_row    (hrd_row[7]),
    .hrd_bus    (hrd_bus[7]),
    .crd_valid  (crd_valid[7]),
    .crd_row    (crd_row[7]),
    .crd_bus    (crd_bus[7]),
    .crd_rot    (crd_rot[7]),
    .crd_first  (crd_first[7]),
    .crd_count  (crd_count[7]),
    .crd_dir    (crd_dir[7]),
    .line_valid (line_valid[7]),
    .line_bus   (line_bus[7]),
    .line_data  (line_data[7]),
    .tap_data   (tap_data),
    .res_valid  (res_valid[7]),
    .res_run    (res_run[7]),
    .res_full   (res_full[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_in[7]),
    .scan_out   (part_scan_out[7])
  );

  // bus stations, pair 0 then 1 toward the hub from the south, pair 3 then 2 from the north
  logic [1:0][NBUS-1:0]                south_busy;
  logic [1:0][NBUS-1:0][LINE_BITS-1:0] south_data;
  logic [1:0][NBUS-1:0]                north_busy;
  logic [1:0][NBUS-1:0][LINE_BITS-1:0] north_data;

  jmx_pair_station u_station0 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .line_valid     (line_valid[1:0]),
    .line_bus       (line_bus[1:0]),
    .line_data      (line_data[1:0]),
    .chain_busy_in  ('0),
    .chain_data_in  ('0),
    .chain_busy_out (south_busy[0]),
    .chain_data_out (south_data[0])
  );

  jmx_pair_station u_station1 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .line_valid     (line_valid[3:2]),
    .line_bus       (line_bus[3:2]),
    .line_data      (line_data[3:2]),
    .chain_busy_in  (south_busy[0]),
    .chain_data_in  (south_data[0]),
    .chain_busy_out (south_busy[1]),
    .chain_data_out (south_data[1])
  );

  jmx_pair_station u_station2 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .line_valid     (line_valid[5:4]),
    .line_bus       (line_bus[5:4]),
    .line_data      (line_data[5:4]),
    .chain_busy_in  (north_busy[0]),
    .chain_data_in  (north_data[0]),
    .chain_busy_out (north_busy[1]),
    .chain_data_out (north_data[1])
  );

  jmx_pair_station u_station3 (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .line_valid     (line_valid[7:6]),
    .line_bus       (line_bus[7:6]),
    .line_data      (line_data[7:6]),
    .chain_busy_in  ('0),
    .chain_data_in  ('0),
    .chain_busy_out (north_busy[0]),
    .chain_data_out (north_data[0])
  );

  jmx_bus_hub u_bus_hub (
    .clk        (clk),
    .south_busy (south_busy[1]),
    .south_data (south_data[1]),
    .north_busy (north_busy[1]),
    .north_data (north_data[1]),
    .tap_data   (tap_data)
  );

  // north output
  jmx_north_output u_north_output (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .mq_valid     (mq_valid),
    .mq_start     (mq_start),
    .mq_offset    (mq_offset),
    .mq_len       (mq_len),
    .mq_credit    (mq_credit),
    .match_valid  (match_valid),
    .match_ready  (match_ready),
    .match_start  (match_start),
    .match_offset (match_offset),
    .match_len    (match_len)
  );

  // axi slave and registers
  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [9:0]  read_address;
  logic        read_take;
  logic [31:0] read_data;

  jmx_axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .axi_aresetn   (axi_aresetn),
    .axi_hold      (axi_hold),
    .idle          (axi_idle),
    .core_ready    (register_rst_n),
    .rst_n         (rst_n),
    .div_phase     (div_phase),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_take     (read_take),
    .read_data     (read_data)
  );

  jmx_registers u_registers (
    .clk                (clk),
    .rst_n              (register_rst_n),
    .div_phase          (div_phase),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_address       (read_address),
    .read_take          (read_take),
    .read_data          (read_data),
    .ev_steps           (ev_steps),
    .ev_bank_conflicts  (ev_bank_conflicts),
    .ev_write_conflicts (ev_write_conflicts),
    .ev_expired         (ev_expired),
    .ev_matches         (ev_matches),
    .ev_short           (ev_short),
    .cand_accepted      (cand_accepted),
    .cand_dropped       (cand_dropped),
    .enable             (enable),
    .min_len            (min_len),
    .max_len            (max_len)
  );

  // scan chains through the partitions, with a lockup latch after each one
  // The chains run from the north pair to the south pair, so that the last
  // latch sits beside the scan_out ports at the south end.
  logic [NBANK-1:0][3:0] scan_latched;

  for (genvar b = 0; b < NBANK; b++) begin : g_scan
    for (genvar i = 0; i < 4; i++) begin : g_chain
      jmx_lockup_latch u_lockup (
        .clk (clk),
        .d   (part_scan_out[b][i]),
        .q   (scan_latched[b][i])
      );
    end

    if (b == NBANK - 1) begin : g_first
      assign part_scan_in[b] = scan_in[3:0];
    end else begin : g_next
      assign part_scan_in[b] = scan_latched[b+1];
    end
  end

  assign scan_out = {4'b0000, scan_latched[0]};

`ifndef SYNTHESIS
  // AXI4-Lite readies settled a clk period ahead
  // The constraints time the readies from clk launch points against the clk_axi edge two clk
  // periods on, which holds only if no ready changes at a clk edge at which clk_axi does not rise.
  logic readies_armed;
  logic [2:0] readies_before;

  jmx_check_arm u_readies_arm (
    .clk      (clk),
    .in_reset (!rst_n),
    .armed    (readies_armed)
  );

  always_ff @(posedge clk) begin
    readies_before <= {axi_awready, axi_wready, axi_arready};
    if (readies_armed && div_phase) begin
      assert ({axi_awready, axi_wready, axi_arready} == readies_before)
      else $error("jmx_top: an AXI4-Lite ready changed at a clk edge between clk_axi edges");
    end
  end
`endif

endmodule
