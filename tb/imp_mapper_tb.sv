// ============================================================================
// imp_mapper_tb.sv : self-checking testbench of the IMP mapper
// ============================================================================

`timescale 1ns/1ps

module imp_mapper_tb #(
  parameter int ADJ_PER_WORD = 2
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          RING        = 16384;
  localparam int          FRAME_WORDS = 239;
  localparam int          TAG_BASE    = 16;
  localparam logic [65:0] IDLE_BLK    = 66'h79;
  localparam logic [65:0] LF_BLK      = (66'h1 << 26) | (66'h4B << 2) | 66'h1;
  localparam logic [31:0] ID_VALUE    = 32'h494D_5001;
  localparam real         FAB_FIRST_RISE = 1.37;

  // FILL_LOW and FILL_HIGH written above this are stored as this
  localparam logic [5:0]  FILL_MAX    = 6'd50;

  // Idle blocks that may sit between the buffer and the decoder at either
  // end of the count: R0 to T2, the realignment hold and three staged words
  localparam int          ACCOUNT_SLACK = 96;

  // A clk_rx gap longer than the 32-cycle clock monitor, with margin
  localparam int          CLOCK_STOP_CYCLES = 40;

  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_CONTROL   = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;
  localparam logic [11:0] A_FILL      = 12'h00C;
  localparam logic [11:0] A_RAMP      = 12'h010;
  localparam logic [11:0] A_RAMP_RATE = 12'h014;
  localparam logic [11:0] A_DELETED   = 12'h100;
  localparam logic [11:0] A_INSERTED  = 12'h104;
  localparam logic [11:0] A_LF_WORDS  = 12'h108;
  localparam logic [11:0] A_DROPPED   = 12'h10C;
  localparam logic [11:0] A_BAD       = 12'h110;
  localparam logic [11:0] A_GRANTS    = 12'h114;
  localparam logic [11:0] A_UNDERRUN  = 12'h118;
  localparam logic [11:0] A_FRAMES    = 12'h11C;

  // Grant modes
  localparam int G_OFF = 0, G_RANDOM = 1, G_RATE = 2, G_ALWAYS = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0, clk_rx = 1'b0, clk_fab = 1'b0;
  logic         rst_core_n = 1'b0, rst_rx_n = 1'b0, rst_fab_n = 1'b0;
  logic         rx_valid = 1'b0, rx_align = 1'b0;
  logic [527:0] rx_data = '0;
  logic         odu_grant = 1'b0;
  logic         odu_valid, odu_sof;
  logic [511:0] odu_data;
  logic         ahb_hsel = 1'b0, ahb_hwrite = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout, ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  // The netlists have no parameters, so ADJ_PER_WORD reaches the DUT only
  // in builds that define IMP_TB_ADJ_PER_WORD
`ifdef IMP_TB_ADJ_PER_WORD
  imp_mapper #(.ADJ_PER_WORD(ADJ_PER_WORD)) dut (
`else
  imp_mapper dut (
`endif
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .rx_valid      (rx_valid),
    .rx_align      (rx_align),
    .rx_data       (rx_data),
    .odu_grant     (odu_grant),
    .odu_valid     (odu_valid),
    .odu_sof       (odu_sof),
    .odu_data      (odu_data),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string test_name;
  string phase_name = "start-up";
  int    errors = 0;
  int    error_limit = 25;
  bit    verbose = 1'b0;
  real   core_period = 0.914286;
  real   rx_period   = 1.27987;
  real   fab_period  = 2.0;
  bit    rx_clock_on = 1'b1;

  function automatic void fail(input string msg);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  // A run's own verdict on a phase, printed past the error limit
  function automatic void fail_phase(input string msg);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed on an absolute time line so that 1 ps rounding of
  // each delay does not accumulate into a rate error.
  initial begin : core_clock
    real edge_time;
    edge_time = 0.1;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : rx_clock
    real edge_time;
    edge_time = 0.23;
    forever begin
      edge_time += rx_period / 2.0;
      #(edge_time - $realtime);
      if (rx_clock_on || clk_rx)
        clk_rx = ~clk_rx;
    end
  end

  initial begin : fab_clock
    real edge_time;
    edge_time = FAB_FIRST_RISE - fab_period / 2.0;
    forever begin
      edge_time += fab_period / 2.0;
      #(edge_time - $realtime);
      clk_fab = ~clk_fab;
    end
  end

  function automatic real fab_rise_after(input real t);
    real rise;
    rise = FAB_FIRST_RISE + fab_period * real'($rtoi((t - FAB_FIRST_RISE) / fab_period));
    while (rise <= t)
      rise += fab_period;
    return rise;
  endfunction

  // ==========================================================================
  // Client traffic
  // ==========================================================================

  // Candidate blocks: every block of every word presented with rx_valid
  logic [65:0] cand_blk    [RING];
  int unsigned cand_id     [RING];
  bit          cand_forbid [RING];
  bit          cand_bad    [RING];
  real         cand_time   [RING];
  int          cand_up     [RING];
  bit          cand_align_low [RING];
  int unsigned cand_client [RING];
  int unsigned cand_count = TAG_BASE;

  // Generator settings
  int  rx_valid_pm    = 1000;     // words per thousand clk_rx cycles
  bit  rx_align_drv   = 1'b1;
  int  pkt_min        = 64;
  int  pkt_max        = 1518;
  int  ipg_min        = 1;
  int  ipg_max        = 3;
  bit  idle_only      = 1'b0;
  int  probe_every    = 0;        // idle-only mode: one ordered set every N words
  int  bad_pm         = 0;        // bad blocks per thousand
  int  odd_pm         = 0;        // non-idle 0x1E and ordered sets per thousand, between packets
  bit  draining       = 1'b0;
  bit  rx_directed    = 1'b0;
  bit  dir_send       = 1'b0;
  logic [527:0] dir_word;
  logic [527:0] dir_queue [$];    // directed words sent one a cycle, ahead of dir_send
  bit  rx_reset_req   = 1'b1;
  real align_fell_at  = 0.0;
  int  gap_marks      = 0;        // words of a marked gap: a tagged 0x1E block, then 7 idles
  bit  discard_words  = 1'b0;     // words presented now must never reach the output

  // Generator state
  bit  in_pkt         = 1'b0;
  int  data_left      = 0;
  int  term_bytes     = 0;
  int  idles_left     = 0;
  int  rx_up          = 0;
  int  bad_sent       = 0;

  // Client number, one for each run of the client between a reset, a loss
  // of alignment, a stopped clk_rx or a stop by ENABLE or FORCE_LF
  int unsigned client_now = 0;
  bit  client_cut     = 1'b0;
  real rx_last_fall   = 0.0;
  bit  reads_enabled  = 1'b0;     // last CONTROL accepted has ENABLE 1, FORCE_LF 0

  function automatic logic [7:0] term_type(input int bytes);
    case (bytes)
      0: return 8'h87;  1: return 8'h99;  2: return 8'hAA;  3: return 8'hB4;
      4: return 8'hCC;  5: return 8'hD2;  6: return 8'hE1;  default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [65:0] ctrl_blk(input logic [7:0] kind, input int unsigned tag);
    return {tag, 24'($urandom), kind, 2'b01};
  endfunction

  function automatic logic [65:0] err_blk();
    logic [65:0] b;
    b = {56'h0, 8'h1E, 2'b01};
    for (int k = 0; k < 8; k++)
      b[10 + 7 * k +: 7] = 7'h1E;
    return b;
  endfunction

  // Next block of the stream, tagged with its candidate number
  function automatic logic [65:0] next_block(input int unsigned tag);
    logic [65:0] b;
    if (idle_only) begin
      return IDLE_BLK;
    end
    if (!in_pkt && (idles_left > 0 || draining)) begin
      if (idles_left > 0)
        idles_left--;
      if (!draining && odd_pm > 0 && ($urandom % 1000) < odd_pm)
        return ctrl_blk(($urandom % 2) ? 8'h4B : 8'h1E, tag);
      return IDLE_BLK;
    end
    if (!in_pkt) begin
      int len;
      len = pkt_min + int'($urandom % (pkt_max - pkt_min + 1));
      data_left  = len / 8;
      term_bytes = len % 8;
      in_pkt     = 1'b1;
      return ctrl_blk(8'h78, tag);
    end
    if (data_left > 0) begin
      data_left--;
      return {tag, $urandom, 2'b10};
    end
    in_pkt     = 1'b0;
    idles_left = ipg_min + int'($urandom % (ipg_max - ipg_min + 1));
    return ctrl_blk(term_type(term_bytes), tag);
  endfunction

  function automatic bit known_type(input logic [7:0] kind);
    return kind inside {8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87, 8'h99,
                        8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  endfunction

  function automatic bit rejected(input logic [65:0] b);
    return b[1:0] == 2'b00 || b[1:0] == 2'b11 || (b[1:0] == 2'b01 && !known_type(b[9:2]));
  endfunction

  // Replace a block by one that the client check must reject
  function automatic logic [65:0] corrupt(input logic [65:0] b);
    case ($urandom % 4)
      0: b[1:0] = 2'b00;
      1: b[1:0] = 2'b11;
      2: b = {b[65:10], 8'h00, 2'b01};
      default: b = {b[65:10], 8'h1F, 2'b01};
    endcase
    return b;
  endfunction

  function automatic void record(input logic [65:0] raw, input logic [65:0] expected,
                                 input bit forbid, input bit bad, input real t);
    int slot;
    slot = cand_count % RING;
    if (cand_count >= exp_idx + RING)
      ring_overrun();
    cand_blk[slot]    = expected;
    cand_id[slot]     = cand_count;
    cand_forbid[slot] = forbid;
    cand_bad[slot]    = bad;
    cand_time[slot]   = t;
    cand_up[slot]     = rx_up;
    cand_align_low[slot] = !rx_align_drv;
    cand_client[slot] = client_now;
    cand_count++;
  endfunction

  always @(negedge clk_rx) begin : client_driver
    bit          valid, forbid;
    logic [65:0] raw, expected;
    real         t;

    rst_rx_n = !rx_reset_req;
    rx_up    = rst_rx_n ? rx_up + 1 : 0;
    t        = $realtime + rx_period / 2.0;

    if (rx_directed) begin
      valid = dir_send || dir_queue.size() > 0;
      if (dir_queue.size() > 0)
        dir_word = dir_queue.pop_front();
      else
        dir_send = 1'b0;
    end else begin
      valid = (rx_valid_pm >= 1000) || (($urandom % 1000) < rx_valid_pm);
    end
    rx_valid = valid;
    if (rx_align && !rx_align_drv)
      align_fell_at = $realtime;
    if (verbose && rx_align != rx_align_drv)
      $display("%0.3f ns: rx_align %0b", $realtime, rx_align_drv);
    rx_align = rx_align_drv;

    // A new client begins after each reset, alignment loss or clock stop
    if (!rst_rx_n || !rx_align_drv) begin
      client_cut = 1'b1;
    end else if (client_cut || $realtime - rx_last_fall > CLOCK_STOP_CYCLES * core_period) begin
      client_cut = 1'b0;
      client_now++;
    end
    rx_last_fall = $realtime;

    if (valid) begin
      forbid = (rx_up <= 1) || !rx_align_drv || discard_words;
      for (int i = 0; i < 8; i++) begin
        if (rx_directed) begin
          raw = dir_word[66 * i +: 66];
          if (raw != IDLE_BLK && raw[1:0] != 2'b00)
            raw[65:34] = cand_count;
        end else if (gap_marks > 0) begin
          raw = i == 0 ? ctrl_blk(8'h1E, cand_count) : IDLE_BLK;
        end else if (idle_only && probe_every > 0 && i == 7 &&
                     (cand_count / 8) % probe_every == 0) begin
          raw = ctrl_blk(8'h4B, cand_count);
        end else begin
          raw = next_block(cand_count);
        end
        expected = raw;
        if (rejected(raw)) begin
          expected = err_blk();
          bad_sent++;
        end
        if (bad_pm > 0 && !forbid && ($urandom % 1000) < bad_pm) begin
          raw      = corrupt(raw);
          expected = err_blk();
          bad_sent++;
        end
        rx_data[66 * i +: 66] = raw;
        record(raw, expected, forbid, expected == err_blk(), t);
      end
      if (gap_marks > 0 && !rx_directed)
        gap_marks--;
    end
  end

  // ==========================================================================
  // Grants and payload monitor
  // ==========================================================================

  int  grant_mode    = G_OFF;
  int  grant_ppm     = 730000;
  real grant_rate    = 0.73;
  real grant_credit  = 0.0;
  bit  core_reset_req = 1'b1;
  int  core_up       = 0;
  int  core_down     = 0;
  longint core_cycle = 0;
  bit [2:0] granted  = '0;
  bit [2:0] unsure   = '0;
  int  core_rises    = 0;

  // Counts since the last core reset ended
  int  grants_taken  = 0;
  int  words_out     = 0;
  int  sof_seen      = 0;
  int  errblk_seen   = 0;
  int  lf_seen       = 0;
  int  ins_seen      = 0;
  int  del_seen      = 0;

  // Decoder
  logic [1023:0] acc;
  int  acc_n         = 0;
  bit  out_in_pkt    = 1'b0;
  bit  decoding      = 1'b0;

  // Checker
  int unsigned exp_idx = TAG_BASE;
  int unsigned last_match = 0;
  int unsigned last_tagged = 0;
  bit  matched_any   = 1'b0;
  bit  floor_pending = 1'b0;
  int  pending_idles = 0;
  real pending_since = 0.0;
  int unsigned floor_idx = 0;
  real floor_from    = 0.0;
  real jump_ok_until = 0.0;
  real lf_ok_until   = 0.0;
  bit  lf_only       = 1'b0;
  bit  lf_run        = 1'b0;
  bit  lf_probe      = 1'b0;
  real lf_first_at   = 0.0;
  bit  whole_words   = 1'b1;
  int  jumps         = 0;
  int  skipped_words = 0;
  longint matched_nonidle = 0;
  longint matched_total   = 0;
  longint blocks_out      = 0;

  // Client of the last tagged block, and local fault blocks since it
  int unsigned last_client = 0;
  int  lf_since_tagged = 0;
  int  client_changes  = 0;

  // Last client change decoded: the tagged blocks on either side, the local
  // fault blocks between them and the packet state at the new client's block
  int unsigned change_from   = 0;
  int unsigned change_to     = 0;
  int unsigned change_client = 0;
  int  change_lf      = 0;
  bit  change_in_pkt  = 1'b0;

  // Blocks of one client decoded from its block watch_from on
  bit  watching       = 1'b0;
  int unsigned watch_client = 0;
  int unsigned watch_from   = 0;
  int unsigned watch_last   = 0;
  int  watch_blocks   = 0;
  bit  watch_after_lf = 1'b0;
  bit  follows_lf     = 1'b0;     // block being checked comes right after a local fault block

  // First gap of a new client, from its marked words to its first packet
  bit  gap_watch     = 1'b0;
  bit  gap_started   = 1'b0;
  bit  gap_done      = 1'b0;
  int unsigned gap_client = 0;
  int unsigned gap_first  = 0;
  int  gap_idles     = 0;
  int  gap_sent      = 0;

  // Figure and latency
  real fig_from = 1.0e18, fig_to = 1.0e18;
  longint fig_blocks = 0;
  real lat_max = 0.0, lat_sum = 0.0;
  longint lat_n = 0;

  function automatic void ring_overrun();
    if (matched_any && $realtime >= jump_ok_until)
      fail($sformatf("client block %0d never reached the output", exp_idx));
    exp_idx = cand_count - RING + 1;
  endfunction

  // Reverse transcoding of the first control block of a 257b block: the
  // type is restored from c[5:2], the first nibble sent, in which the
  // fifteen valid types all differ (IEEE 802.3, clause 91.5.2.5)
  function automatic logic [7:0] restored_type(input logic [3:0] kept);
    case (kept)
      4'h1: return 8'hE1;  4'h2: return 8'hD2;  4'h3: return 8'h33;  4'h4: return 8'hB4;
      4'h5: return 8'h55;  4'h6: return 8'h66;  4'h7: return 8'h87;  4'h8: return 8'h78;
      4'h9: return 8'h99;  4'hA: return 8'hAA;  4'hB: return 8'h4B;  4'hC: return 8'hCC;
      4'hD: return 8'h2D;  4'hE: return 8'h1E;  4'hF: return 8'hFF;  default: return 8'h00;
    endcase
  endfunction

  // Types decoded without error as the first control block, by kept nibble
  // and by position in the 257b block
  bit [3:0] first_seen [16];

  // Whole 257b blocks of local fault checked from the first word after a
  // core reset, while that many remain
  int  lf_code_left  = 0;
  int  lf_code_index = 0;

  function automatic bit is_term(input logic [65:0] b);
    return b[1:0] == 2'b01 && b[9:2] inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  endfunction

  function automatic bit is_start(input logic [65:0] b);
    return b[1:0] == 2'b01 && b[9:2] == 8'h78;
  endfunction

  // New client's first gap. Its first words are marked, so the idles
  // decoded from the local fault word to the first packet can be counted
  // against the client idles of the words kept. Equal counts mean that no
  // idle was deleted or inserted, as when the gap is read inside the cut
  // packet of the old client.
  function automatic void gap_block(input int unsigned idx, input logic [65:0] b);
    if (!gap_started) begin
      gap_started = 1'b1;
      gap_first   = idx;
      if (out_in_pkt)
        fail($sformatf("%s: first block of the new client (client block %0d) decoded inside the old client's packet",
                       phase_name, idx));
    end
    if (b[1:0] == 2'b01 && b[9:2] == 8'h1E)
      return;
    gap_sent = 0;
    for (int unsigned i = gap_first; i < idx; i++)
      if (cand_blk[i % RING] == IDLE_BLK && !cand_forbid[i % RING])
        gap_sent++;
    $display("%0.1f ns: %s: first gap of the new client, client blocks %0d to %0d, %0d client idles, %0d idles decoded",
             $realtime, phase_name, gap_first, idx - 1, gap_sent, gap_idles);
    if (gap_idles == gap_sent)
      fail($sformatf("%s: no idle deleted or inserted in the new client's first gap (%0d client idles, %0d decoded from the local fault word to client block %0d)",
                     phase_name, gap_sent, gap_idles, idx));
    gap_watch = 1'b0;
    gap_done  = 1'b1;
  endfunction

  function automatic void match(input int unsigned idx, input logic [65:0] b, input real t);
    int slot;
    slot = idx % RING;
    if (cand_forbid[slot])
      fail($sformatf("block %0d of a word that must be discarded reached the output (taken at %0.3f ns, edge %0d after rst_rx_n rose, rx_align %0b)",
                     idx, cand_time[slot], cand_up[slot], !cand_align_low[slot]));
    if (cand_bad[slot])
      errblk_seen++;

    // Tagged block: every client handshake leaves a local fault word
    // between the old client's blocks and the new one's
    if (b != IDLE_BLK) begin
      if (matched_nonidle > 0 && cand_client[slot] != last_client) begin
        client_changes++;
        change_from   = last_tagged;
        change_to     = idx;
        change_client = cand_client[slot];
        change_lf     = lf_since_tagged;
        change_in_pkt = out_in_pkt;
        if (lf_since_tagged < 8)
          fail($sformatf("%s: no local fault word between client block %0d and client block %0d of the next client (%0d local fault blocks between them)",
                         phase_name, last_tagged, idx, lf_since_tagged));
      end
      if (gap_watch && cand_client[slot] == gap_client)
        gap_block(idx, b);
      last_client     = cand_client[slot];
      lf_since_tagged = 0;
    end

    if (watching && idx >= watch_from && cand_client[slot] == watch_client) begin
      if (watch_blocks == 0)
        watch_after_lf = follows_lf;
      watch_blocks++;
      watch_last = idx;
    end

    if (is_start(b))
      out_in_pkt = 1'b1;
    else if (is_term(b))
      out_in_pkt = 1'b0;
    if (b != IDLE_BLK) begin
      matched_nonidle++;
      last_tagged = idx;
    end
    matched_total++;
    if (t >= fig_from && t < fig_to)
      fig_blocks++;
    if (t - cand_time[slot] > lat_max)
      lat_max = t - cand_time[slot];
    lat_sum += t - cand_time[slot];
    lat_n++;
    last_match  = idx;
    exp_idx     = idx + 1;
    matched_any = 1'b1;
  endfunction

  // Whole words only may be lost: the skipped range must not share a word
  // with the last tagged block delivered or with the block now delivered.
  // An idle matched last proves nothing, because a filler idle can be taken
  // for the leading idle of a word that the handshake discarded.
  function automatic void check_skip(input int unsigned from, input int unsigned to);
    for (int unsigned i = from; i < to; i++) begin
      int slot;
      slot = i % RING;
      if (cand_blk[slot] != IDLE_BLK && !cand_forbid[slot] &&
          ((matched_nonidle > 0 && i / 8 == last_tagged / 8) || i / 8 == to / 8)) begin
        fail($sformatf("part of client word %0d lost (block %0d)", i / 8, i));
        return;
      end
    end
    if (matched_any)
      skipped_words += int'(to / 8) - int'(last_match / 8) - 1;
  endfunction

  // Idles inside a packet that match no expected client block. Whole
  // client words can be lost, dropped on a full buffer or cleared by the
  // client reset handshake, and the first kept word may begin with client
  // idles. Those carry no tag, so they are judged at the next block: only
  // the idles right before a tagged block that follows a loss are placed.
  function automatic void reject_pending_idles();
    if (pending_idles > 0)
      fail($sformatf("idle block inserted inside a packet (%0d idles from %0.3f ns)",
                     pending_idles, pending_since));
    pending_idles = 0;
  endfunction

  function automatic void place_pending_idles(input int unsigned tag);
    int unsigned first, allowed, own;

    // A client handshake ends the packet with a local fault word, so no
    // idle inside a packet can belong to the next client
    if (cand_client[tag % RING] != last_client) begin
      fail($sformatf("%s: %0d idle blocks decoded inside the old client's packet ahead of client block %0d of the next client",
                     phase_name, pending_idles, tag));
      pending_idles = 0;
      return;
    end

    // Client idles right before the tag. A word with a lost or discarded
    // block was lost whole, so the idles after that block went with it.
    first = tag;
    while (first > exp_idx && cand_blk[(first - 1) % RING] == IDLE_BLK &&
           !cand_forbid[(first - 1) % RING])
      first--;
    if (first > exp_idx)
      first = (first + 7) / 8 * 8;
    allowed = first < tag ? tag - first : 0;
    own     = first < tag ? tag - (first > tag / 8 * 8 ? first : tag / 8 * 8) : 0;

    if (pending_idles > int'(allowed)) begin
      reject_pending_idles();
      return;
    end
    if (pending_idles < int'(own))
      fail($sformatf("idle block deleted inside a packet (%0d of the %0d idles ahead of client block %0d sent)",
                     pending_idles, own, tag));
    for (int unsigned i = tag - pending_idles; i < tag; i++)
      match(i, IDLE_BLK, pending_since);
    pending_idles = 0;
  endfunction

  function automatic void check_block(input logic [65:0] b, input real t);
    int unsigned tag, idx, idles;
    bit out_in_pkt_before;
    blocks_out++;
    follows_lf = lf_run;
    if (b != LF_BLK)
      lf_run = 1'b0;

    if (lf_only && b != LF_BLK)
      fail($sformatf("block %h sent where only local fault is allowed", b));

    // Idle: deleted, inserted or carried. An idle is never matched to a
    // word that had to be discarded, since idles carry no tag to tell them
    // apart from fillers.
    if (b == IDLE_BLK) begin
      if (gap_watch)
        gap_idles++;
      idx = exp_idx;
      while (idx < cand_count && cand_forbid[idx % RING])
        idx++;
      if (matched_any && idx < cand_count && cand_blk[idx % RING] == IDLE_BLK) begin
        match(idx, b, t);
      end else if (out_in_pkt) begin
        if (pending_idles == 0)
          pending_since = t;
        pending_idles++;
      end else begin
        ins_seen++;
      end
      return;
    end

    // Local fault filler
    if (b == LF_BLK) begin
      reject_pending_idles();
      out_in_pkt_before = out_in_pkt;
      lf_seen++;
      lf_since_tagged++;
      if (gap_watch && !gap_started)
        gap_idles = 0;
      out_in_pkt = 1'b0;
      if (lf_probe) begin
        lf_probe    = 1'b0;
        lf_first_at = t;
      end
      if (floor_pending && t >= floor_from) begin
        if (floor_idx > exp_idx)
          exp_idx = floor_idx;
        floor_pending = 1'b0;
      end
      if (verbose && !lf_run)
        $display("%0.3f ns: local fault begins (%s a packet)", t, out_in_pkt_before ? "inside" : "outside");
      if (matched_any && t >= lf_ok_until && !lf_only && !lf_run)
        fail($sformatf("local fault sent after start-up with no cause (%s a packet)",
                       out_in_pkt_before ? "inside" : "outside"));
      lf_run = 1'b1;
      return;
    end

    // Client block
    idx = exp_idx;
    idles = 0;
    while (idx < cand_count && (cand_blk[idx % RING] == IDLE_BLK || cand_forbid[idx % RING])) begin
      if (!cand_forbid[idx % RING])
        idles++;
      idx++;
    end
    if (idx < cand_count && cand_blk[idx % RING] == b) begin
      reject_pending_idles();
      if (idles > 0 && out_in_pkt && matched_any)
        fail("idle block deleted inside a packet");
      del_seen += idles;
      match(idx, b, t);
      return;
    end
    tag = b[65:34];
    if (tag >= exp_idx && tag < cand_count && cand_id[tag % RING] == tag &&
        cand_blk[tag % RING] == b) begin
      if (matched_any) begin
        jumps++;
        if (verbose)
          $display("%0.1f ns: output skips from client block %0d to %0d", $realtime, exp_idx, tag);
        if (t >= jump_ok_until)
          fail($sformatf("client blocks %0d to %0d lost", exp_idx, tag - 1));
      end
      if (whole_words)
        check_skip(exp_idx, tag);
      if (pending_idles > 0)
        place_pending_idles(tag);
      match(tag, b, t);
      return;
    end
    reject_pending_idles();
    fail($sformatf("unexpected block %h (expected %0d: %h); duplicated, reordered, stale or corrupted",
                   b, idx, cand_blk[idx % RING]));
  endfunction

  function automatic void check_lf_code(input logic [256:0] v);
    logic [256:0] expected;
    expected = {LF_BLK[65:2], LF_BLK[65:2], LF_BLK[65:2], LF_BLK[65:10], LF_BLK[5:2], 4'h0, 1'b0};
    if (v[8:5] != LF_BLK[5:2])
      fail($sformatf("257b block %0d after the core reset carries 0x%h in bits 8:5, expected 0x%h, the first nibble c_0[5:2] of the local fault type 0x4B",
                     lf_code_index, v[8:5], LF_BLK[5:2]));
    else if (v != expected)
      fail($sformatf("257b block %0d after the core reset is %h, expected four local fault blocks %h",
                     lf_code_index, v, expected));
    lf_code_index++;
    lf_code_left--;
  endfunction

  // Underrun words in the decoded stream. From a core reset on, the payload
  // stream is a sequence of transcoded words of two 257b blocks, since
  // staging takes whole words of 514 bits and an underrun appends one
  // (specification, section 6.6). While the core reads the client, a word
  // of eight local fault blocks in that sequence is the word of an
  // underrun, and its first bit lies in the payload word of the grant that
  // found staging short. Payload words are numbered from 0 at the core
  // reset, as words_out counts them, so word n is the one of grant n.
  localparam logic [256:0] LF_CODE = {LF_BLK[65:2], LF_BLK[65:2], LF_BLK[65:2],
                                      LF_BLK[65:10], LF_BLK[5:2], 4'h0, 1'b0};
  longint codes_decoded  = 0;     // 257b blocks decoded since the core reset
  int     lf_half_word   = -1;    // payload word of a first half of local fault, or -1
  int     underrun_from  = -1;    // first payload word watched, -1 when none is
  int     underrun_words [$];     // payload word of each underrun word found

  function automatic bit underrun_watched(input int word);
    return underrun_from >= 0 && word >= underrun_from;
  endfunction

  // One 257b block, with the local fault blocks decoded from it and the
  // payload word that holds its first bit. From underrun_from on, every
  // local fault block must lie in a whole underrun word.
  function automatic void note_code(input logic [256:0] v, input int lf_blocks, input int word);
    bit whole, first_half;
    int first_word;
    whole      = v == LF_CODE;
    first_half = codes_decoded % 2 == 0;
    codes_decoded++;
    if (first_half) begin
      lf_half_word = whole ? word : -1;
      if (!whole && lf_blocks > 0 && underrun_watched(word))
        fail($sformatf("%s: %0d local fault blocks in the first 257b block of a transcoded word that is not an underrun word (payload word %0d)",
                       phase_name, lf_blocks, word));
      return;
    end
    first_word = lf_half_word >= 0 ? lf_half_word : word;
    if (whole && lf_half_word >= 0) begin
      if (underrun_watched(first_word))
        underrun_words.push_back(first_word);
    end else if ((lf_half_word >= 0 || lf_blocks > 0) && underrun_watched(first_word)) begin
      fail($sformatf("%s: half a word of local fault blocks in the payload (transcoded word from payload word %0d)",
                     phase_name, first_word));
    end
    lf_half_word = -1;
  endfunction

  // Underrun words whose first bit lies in payload words from..to-1
  function automatic int underruns_in(input int from, input int to);
    int n;
    n = 0;
    foreach (underrun_words[k])
      if (underrun_words[k] >= from && underrun_words[k] < to)
        n++;
    return n;
  endfunction

  function automatic void decode_257(input logic [256:0] v, input real t);
    int pos, errors_before;
    bit first;
    logic [3:0] kept;
    if (!v[0] && v[4:1] == 4'hF) begin
      fail("257b block with a clear flag and four data headers");
      return;
    end
    if (v[0]) begin
      for (int j = 0; j < 4; j++)
        check_block({v[1 + 64 * j +: 64], 2'b10}, t);
      return;
    end
    pos = 5;
    first = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (v[1 + j]) begin
        check_block({v[pos +: 64], 2'b10}, t);
        pos += 64;
      end else if (first) begin
        kept = v[pos +: 4];
        first = 1'b0;
        if (restored_type(kept) == 8'h00)
          fail("257b block with an unknown block type");
        errors_before = errors;
        check_block({v[pos + 4 +: 56], restored_type(kept), 2'b01}, t);
        if (errors == errors_before)
          first_seen[kept][j] = 1'b1;
        pos += 60;
      end else begin
        check_block({v[pos +: 64], 2'b01}, t);
        pos += 64;
      end
    end
  endfunction

  function automatic void take_word(input real t);
    int          position, len;
    int          word, carried, lf_before;
    logic [511:0] chunk;
    logic        overhead_clear;

    word = words_out;
    position = words_out % FRAME_WORDS;
    if (odu_sof != (position == 0))
      fail($sformatf("odu_sof is %0b on word %0d of the frame", odu_sof, position));
    if (odu_sof)
      sof_seen++;
    words_out++;

    len = 384;
    chunk = '0;
    case (position)
      0: begin
        overhead_clear = odu_data[127:0] == '0;
        chunk[383:0] = odu_data[511:128];
      end
      59: begin
        overhead_clear = odu_data[511:384] == '0;
        chunk[383:0] = odu_data[383:0];
      end
      119: begin
        overhead_clear = odu_data[383:256] == '0;
        chunk[383:0] = {odu_data[511:384], odu_data[255:0]};
      end
      179: begin
        overhead_clear = odu_data[255:128] == '0;
        chunk[383:0] = {odu_data[511:256], odu_data[127:0]};
      end
      default: begin
        overhead_clear = 1'b1;
        chunk = odu_data;
        len = 512;
      end
    endcase
    if (!overhead_clear)
      fail($sformatf("overhead bytes of word %0d are not zero", position));

    // Bits left from the previous word come first
    carried = acc_n;
    acc |= {512'h0, chunk} << acc_n;
    acc_n += len;
    while (acc_n >= 257) begin
      if (lf_code_left > 0)
        check_lf_code(acc[256:0]);
      lf_before = lf_seen;
      decode_257(acc[256:0], t);
      note_code(acc[256:0], lf_seen - lf_before, carried > 0 ? word - 1 : word);
      carried = carried > 257 ? carried - 257 : 0;
      acc = acc >> 257;
      acc_n -= 257;
    end
  endfunction

  function automatic bit next_grant();
    case (grant_mode)
      // A multiplexer spreads its grants evenly, so the random pattern is a
      // dithered rate with the running error held within one grant.
      G_RANDOM: begin
        grant_credit += real'(grant_ppm) / 1.0e6;
        if (grant_credit >= 0.5 + real'($urandom % 1000) / 1000.0) begin
          grant_credit -= 1.0;
          return 1'b1;
        end
        return 1'b0;
      end
      G_RATE: begin
        grant_credit += grant_rate;
        if (grant_credit >= 1.0) begin
          grant_credit -= 1.0;
          return 1'b1;
        end
        return 1'b0;
      end
      G_ALWAYS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Rising edges since rst_core_n last fell, held at 4
  always @(posedge clk_core)
    if (core_rises < 4)
      core_rises++;

  always @(negedge clk_core) begin : core_driver
    bit g;
    core_cycle++;

    // Until a core reset has passed the synchronizer and cleared the output
    // registers on the third rising edge, the outputs hold power-up or
    // pre-reset state, so they are judged from the fourth.
    if (core_rises >= 4) begin

      // Scan outputs stay low in functional mode
      if (scan_out != '0)
        fail("scan_out is not zero with scan_en low");

      // Word for the grant sampled two edges ago
      if (!unsure[2]) begin
        if (odu_valid !== granted[2])
          fail($sformatf("odu_valid is %b, grant two cycles earlier was %0b", odu_valid, granted[2]));
        else if (granted[2] && decoding)
          take_word($realtime - core_period / 2.0);
      end
    end

    // Core reset pin
    if (core_reset_req && rst_core_n) begin
      rst_core_n = 1'b0;
      core_rises = 0;
      unsure     = granted;
      decoding   = 1'b0;
    end else if (!core_reset_req && !rst_core_n) begin
      rst_core_n = 1'b1;
      core_reset_ended();
    end
    core_up   = rst_core_n ? core_up + 1 : 0;
    core_down = rst_core_n ? 0 : core_down + 1;

    // Grant for the next edge
    g = next_grant();
    odu_grant = g;
    granted = {granted[1:0], g && rst_core_n && core_up >= 3};
    unsure  = {unsure[1:0], g && !rst_core_n && core_down <= 2};
    if (g && rst_core_n && core_up >= 3)
      grants_taken++;
  end

  function automatic void core_reset_ended();
    reject_pending_idles();
    grants_taken = 0;
    words_out    = 0;
    sof_seen     = 0;
    errblk_seen  = 0;
    lf_seen      = 0;
    ins_seen     = 0;
    del_seen     = 0;
    acc          = '0;
    acc_n        = 0;
    out_in_pkt   = 1'b0;
    decoding     = 1'b1;
    floor_pending = 1'b0;
    codes_decoded = 0;
    lf_half_word  = -1;
    underrun_from = -1;
    underrun_words.delete();
    if (cand_count > exp_idx)
      exp_idx = cand_count;
  endfunction

  // ==========================================================================
  // AHB master
  // ==========================================================================

  // Rising edges since rst_fab_n last fell, held at 4. An edge at the
  // instant the pin falls is not counted, whichever process runs first.
  int  fab_rises   = 0;
  real fab_fell_at = 0.0;

  always @(negedge rst_fab_n) begin
    fab_rises     = 0;
    fab_fell_at   = $realtime;
    reads_enabled = 1'b0;
  end

  always @(posedge clk_fab)
    if (fab_rises < 4 && $realtime > fab_fell_at)
      fab_rises++;

  // Called between a falling and the next rising clk_fab edge; returns after
  // the data phase, just past a falling edge.
  task automatic ahb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit err,
                          output int waits);
    bit error_seen;
    if (!ahb_hready)
      fail("address phase while hready is low");
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_seen = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp)
        error_seen = 1'b1;
      else if (error_seen)
        fail("ahb_hresp fell inside an ERROR response");
      waits++;
      if (waits > 300) begin
        fail($sformatf("AHB transfer to %h hangs", addr));
        break;
      end
      @(negedge clk_fab);
    end
    rdata = ahb_hrdata;
    err   = ahb_hresp;
    if (err && !error_seen)
      fail($sformatf("one-cycle ERROR response from %h", addr));
    if (!err && error_seen)
      fail($sformatf("ERROR response from %h ends with OKAY", addr));
    @(negedge clk_fab);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit want_ok = 1'b1);
    bit err;
    int waits;
    ahb_xfer(1'b0, addr, 32'h0, 3'd2, data, err, waits);
    if (want_ok && err)
      fail($sformatf("read of %h ended with ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit err;
    int waits;
    bit control, reads;
    control = addr[11:2] == A_CONTROL[11:2];
    reads   = data[0] && !data[1];

    // A CONTROL write that lets the core read again starts a new client.
    // The number moves before the write reaches the core, when no word
    // presented can still be read.
    if (control && reads && !reads_enabled)
      client_cut = 1'b1;

    ahb_xfer(1'b1, addr, data, 3'd2, unused, err, waits);
    if (err)
      fail($sformatf("write of %h ended with ERROR", addr));
    else if (control)
      reads_enabled = reads;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    bit err;
    int waits;
    ahb_xfer(write, addr, 32'hFFFF_FFFF, size, data, err, waits);
    if (!err)
      fail($sformatf("%s: transfer to %h ended OKAY, expected ERROR", what, addr));
  endtask

  // Pipelined transfers. Each address phase overlaps the data phase before
  // it and is held while hready is low.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          err;
    bit          check;
    logic [31:0] rdata;
  } ahb_step_t;

  task automatic ahb_pipe(input ahb_step_t steps [$], input string what);
    int  next, data, cycles;
    bit  error_seen;
    next = 0;
    data = -1;
    cycles = 0;
    error_seen = 1'b0;
    while (next < steps.size() || data >= 0) begin
      // Data phase of the previous transfer
      if (data >= 0) begin
        ahb_hwdata = steps[data].wdata;
        if (!ahb_hreadyout) begin
          if (ahb_hresp)
            error_seen = 1'b1;
          else if (error_seen)
            fail($sformatf("%s: ahb_hresp fell inside an ERROR response (step %0d)", what, data));
        end else begin
          if (ahb_hresp && !error_seen)
            fail($sformatf("%s: one-cycle ERROR response (step %0d)", what, data));
          if (!ahb_hresp && error_seen)
            fail($sformatf("%s: ERROR response ends with OKAY (step %0d)", what, data));
          if (ahb_hresp != steps[data].err)
            fail($sformatf("%s: step %0d (%s %h) ended %s, expected %s", what, data,
                           steps[data].write ? "write" : "read", steps[data].addr,
                           ahb_hresp ? "ERROR" : "OKAY", steps[data].err ? "ERROR" : "OKAY"));
          else if (steps[data].check && ahb_hrdata !== steps[data].rdata)
            fail($sformatf("%s: step %0d reads %h from %h, expected %h", what, data,
                           ahb_hrdata, steps[data].addr, steps[data].rdata));
          error_seen = 1'b0;
          data = -1;
        end
      end
      // Address phase, accepted on the next edge if hready is high
      if (next < steps.size()) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = steps[next].addr;
        ahb_hwrite = steps[next].write;
        ahb_hsize  = steps[next].size;
        if (ahb_hreadyout) begin
          data = next;
          next++;
        end
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
      cycles++;
      if (cycles > 300 * (steps.size() + 1)) begin
        fail($sformatf("%s: pipelined transfers hang", what));
        break;
      end
      @(negedge clk_fab);
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  function automatic ahb_step_t step_write(input logic [11:0] addr, input logic [31:0] wdata,
                                           input logic [2:0] size = 3'd2, input bit err = 1'b0);
    ahb_step_t s;
    s = '{write: 1'b1, addr: addr, wdata: wdata, size: size, err: err, check: 1'b0, rdata: 32'h0};
    return s;
  endfunction

  function automatic ahb_step_t step_read(input logic [11:0] addr, input logic [31:0] rdata,
                                          input logic [2:0] size = 3'd2, input bit err = 1'b0);
    ahb_step_t s;
    s = '{write: 1'b0, addr: addr, wdata: 32'h0, size: size, err: err, check: !err, rdata: rdata};
    return s;
  endfunction

  // Read of an unknown value
  function automatic ahb_step_t step_peek(input logic [11:0] addr);
    ahb_step_t s;
    s = '{write: 1'b0, addr: addr, wdata: 32'h0, size: 3'd2, err: 1'b0, check: 1'b0, rdata: 32'h0};
    return s;
  endfunction

  task automatic check_status(input bit active, input string what);
    logic [31:0] s;
    reg_read(A_STATUS, s);
    if (s[0] !== active)
      fail($sformatf("%s: STATUS rd_active is %b", what, s[0]));
    if (s[14:8] > 64 || s[19:16] > 8 || s[7:5] != 0 || s[15] || s[31:20] != 0)
      fail($sformatf("%s: STATUS %h out of range", what, s));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // STATUS until rd_active reads 1, up to 40 reads
  task automatic poll_active(output logic [31:0] status, output int reads);
    status = '0;
    reads  = 0;
    while (!status[0] && reads < 40) begin
      reg_read(A_STATUS, status);
      reads++;
    end
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic fab_idle();
    @(negedge clk_fab);
  endtask

  task automatic allow_loss(input real ns);
    if ($realtime + ns > jump_ok_until)
      jump_ok_until = $realtime + ns;
    if ($realtime + ns > lf_ok_until)
      lf_ok_until = $realtime + ns;
  endtask

  task automatic allow_lf(input real ns);
    if ($realtime + ns > lf_ok_until)
      lf_ok_until = $realtime + ns;
  endtask

  // Whole words may be dropped, but local fault stays an error
  task automatic allow_jumps(input real ns);
    if ($realtime + ns > jump_ok_until)
      jump_ok_until = $realtime + ns;
  endtask

  // The first local fault sent once the disturbance has stopped the reads
  // ends every older client block. Local fault from an underrun before
  // that point must not end them, hence the delay.
  task automatic set_floor(input real delay_ns = 60.0);
    floor_idx = cand_count;
    floor_from = $realtime + delay_ns;
    floor_pending = 1'b1;
  endtask

  task automatic start_up(input bit enable, input logic [31:0] fill = 32'h2010,
                          input logic [31:0] ramp = 32'h0);
    core_reset_req = 1'b1;
    rx_reset_req   = 1'b1;
    rst_fab_n      = 1'b0;
    repeat (20) @(negedge clk_fab);
    core_reset_req = 1'b0;
    rx_reset_req   = 1'b0;
    rst_fab_n      = 1'b1;
    repeat (24) @(negedge clk_fab);
    if (ahb_hrdata !== 32'h0)
      fail($sformatf("ahb_hrdata is %h after a register block reset, before any read", ahb_hrdata));
    expect_reg(A_ID, ID_VALUE, "ID after reset");
    if (fill != 32'h2010)
      reg_write(A_FILL, fill);
    if (ramp != 0)
      reg_write(A_RAMP, ramp);
    if (enable)
      reg_write(A_CONTROL, 32'h1);
    allow_lf(3000.0);
  endtask

  task automatic phase(input string name);
    phase_name = name;
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  // Counter values and decoded counts at the end of start-up
  logic [31:0] ins_base = 0, del_base = 0;
  int ins_seen_base = 0, del_seen_base = 0;
  int lead_base = 0;

  // Idle blocks are matched greedily, so the checker runs ahead of the
  // design's reads by up to the buffer's reserve: an inserted idle is taken
  // for a client idle still in the buffer. The lead is the design's unread
  // blocks less the checker's unmatched candidates.
  task automatic read_lead(output int lead);
    logic [31:0] s;
    reg_read(A_STATUS, s);
    lead = 8 * int'(s[14:8]) - int'(cand_count - exp_idx);
  endtask

  task automatic mark_base(output logic [31:0] underruns);
    reg_read(A_UNDERRUN, underruns);
    read_lead(lead_base);
    ins_seen_base = ins_seen;
    del_seen_base = del_seen;
    reg_read(A_INSERTED, ins_base);
    reg_read(A_DELETED, del_base);
  endtask

  task automatic wait_progress(input int blocks, input int max_cycles, input string what);
    longint start;
    int n;
    start = matched_nonidle;
    n = 0;
    while (matched_nonidle < start + blocks && n < max_cycles) begin
      @(negedge clk_core);
      n++;
    end
    if (matched_nonidle < start + blocks)
      fail($sformatf("%s: client traffic did not resume", what));
  endtask

  task automatic wait_frames(input int n);
    int target;
    target = sof_seen + n;
    while (sof_seen < target)
      @(negedge clk_core);
  endtask

  // Drain the client stream and compare the counters with the decoded stream
  task automatic finish_run(input int dropped_expected, input bit strict,
                            input int underrun_expected = -1);
    int unsigned last_cand;
    int missing;
    logic [31:0] value, lf_words, ins, del;
    int saved_mode;

    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    last_cand = cand_count;
    if (grant_mode == G_OFF) begin
      grant_mode = G_RANDOM;
      grant_ppm  = 730000;
    end
    core_cycles(1500);

    reject_pending_idles();
    missing = 0;
    for (int unsigned i = exp_idx; i < last_cand; i++)
      if (cand_blk[i % RING] != IDLE_BLK && !cand_forbid[i % RING])
        missing++;
    if (missing > 0)
      fail($sformatf("%0d client blocks never left (from block %0d)", missing, exp_idx));

    saved_mode = grant_mode;
    grant_mode = G_OFF;
    rx_valid_pm = 0;
    core_cycles(60);

    expect_reg(A_GRANTS, grants_taken, "CNT_GRANTS");
    expect_reg(A_FRAMES, sof_seen, "CNT_FRAMES");
    if (dropped_expected >= 0)
      expect_reg(A_DROPPED, dropped_expected, "CNT_DROPPED");
    expect_reg(A_BAD, errblk_seen, "CNT_BAD");
    if (underrun_expected >= 0)
      expect_reg(A_UNDERRUN, underrun_expected, "CNT_UNDERRUN");
    reg_read(A_LF_WORDS, lf_words);
    if (lf_words * 8 < lf_seen || lf_words * 8 > lf_seen + 8 * 24)
      fail($sformatf("CNT_LF_WORDS %0d against %0d local fault blocks decoded", lf_words, lf_seen));
    reg_read(A_INSERTED, ins);
    reg_read(A_DELETED, del);
    if (strict) begin
      int counted, seen, lead, residue;
      read_lead(lead);
      counted = (int'(ins) - int'(ins_base)) - (int'(del) - int'(del_base));
      seen    = (ins_seen - ins_seen_base) - (del_seen - del_seen_base);
      residue = counted - seen - (lead - lead_base);
      $display("idle accounting: counted %0d, decoded %0d, checker lead %0d at the base and %0d at the end, residue %0d",
               counted, seen, lead_base, lead, residue);
      if (residue > ACCOUNT_SLACK || residue < -ACCOUNT_SLACK)
        fail($sformatf("CNT_INSERTED - CNT_DELETED grew by %0d, decoded idles show %0d with a checker lead from %0d to %0d",
                       counted, seen, lead_base, lead));
    end
    $display("counters: grants %0d frames %0d inserted %0d deleted %0d lf_words %0d bad %0d",
             grants_taken, sof_seen, ins, del, lf_words, errblk_seen);
    grant_mode = saved_mode;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [31:0] underruns, grants;
    real t0, t1;
    int low_count, high_count;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 730000;
    core_cycles(6000);
    mark_base(underruns);
    fig_from = $realtime;
    t0 = $realtime;
    for (int k = 0; k < 10; k++) begin
      core_cycles(2000);
      low_count = grants_taken;
      reg_read(A_GRANTS, grants);
      high_count = grants_taken;
      if (grants < low_count - 8 || grants > high_count)
        fail($sformatf("CNT_GRANTS %0d outside %0d..%0d", grants, low_count, high_count));
      check_status(1'b1, "workload");
      if (verbose) begin
        logic [31:0] s, u;
        reg_read(A_STATUS, s);
        reg_read(A_UNDERRUN, u);
        $display("%0.1f ns: fill %0d held %0d underruns %0d", $realtime, s[14:8], s[19:16], u);
      end
    end
    fig_to = $realtime;
    t1 = $realtime;
    core_cycles(40);
    $display("FIGURE blocks_per_cycle %0.4f", real'(fig_blocks) / ((t1 - t0) / core_period));
    $display("latency at 73%% grants: max %0.2f ns, mean %0.2f ns",
             lat_max, lat_sum / real'(lat_n));
    finish_run(0, 1'b1, int'(underruns));
  endtask

  task automatic run_gaps();
    logic [31:0] underruns;
    start_up(1'b1);

    // Grants follow the client's 90% word rate, 0.4% above it, as an
    // ODUflex sized for this client would. At 72% they would outrun the
    // client by 10%, far past what idle insertion tracks, and the buffer
    // would run dry inside packets.
    grant_mode  = G_RANDOM;
    grant_ppm   = 648000;
    rx_valid_pm = 900;
    idles_left  = 1200;
    core_cycles(5000);

    // One word, then silence inside a packet
    phase("One word, then silence inside a packet");
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    repeat (200) @(negedge clk_rx);
    allow_lf(3000.0);
    rx_directed = 1'b1;
    dir_word = {{6{64'h0, 2'b10}}, {56'h0, 8'h78, 2'b01}, IDLE_BLK};
    dir_send = 1'b1;
    repeat (60) @(negedge clk_rx);
    dir_word = {8{64'h0, 2'b10}};
    dir_send = 1'b1;
    repeat (60) @(negedge clk_rx);
    dir_word = {{4{IDLE_BLK}}, {56'h0, 8'h87, 2'b01}, {3{64'h0, 2'b10}}};
    dir_send = 1'b1;
    repeat (60) @(negedge clk_rx);
    rx_directed = 1'b0;
    draining = 1'b0;
    idles_left = 600;
    core_cycles(1500);
    mark_base(underruns);
    core_cycles(3000);

    // Client silent between packets with FILL_LOW at 0: idle filler words
    // alone keep staging fed
    phase("Client silent between packets, no reserve");
    reg_write(A_FILL, 32'h3F00);
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    rx_valid_pm = 0;
    core_cycles(400);
    reg_write(A_FILL, 32'h2010);
    rx_valid_pm = 900;
    draining = 1'b0;
    core_cycles(1000);
    finish_run(0, 1'b1, int'(underruns));
  endtask

  task automatic run_pause();
    logic [31:0] s, dropped;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 720000;
    ipg_min = 1;
    ipg_max = 2;
    pkt_min = 100;
    core_cycles(3000);
    allow_loss(8000.0);
    grant_mode = G_OFF;
    core_cycles(300);
    reg_read(A_STATUS, s);
    if (s[14:8] != 64)
      fail($sformatf("fill level %0d during the grant pause, expected 64", s[14:8]));
    core_cycles(100);
    grant_mode = G_RANDOM;
    grant_ppm  = 760000;
    allow_loss(4000.0);
    core_cycles(3000);
    grant_ppm = 720000;
    core_cycles(2000);
    reg_read(A_DROPPED, dropped);
    if (dropped == 0)
      fail("no drop counted after a long grant pause");
    $display("pause: %0d words dropped, %0d skipped in the output, %0d jumps",
             dropped, skipped_words, jumps);
    finish_run(skipped_words, 1'b0);
  endtask

  task automatic run_idle_only();
    logic [31:0] s, ins;
    idle_only   = 1'b1;
    probe_every = 16;
    rx_valid_pm = 750;
    grant_mode  = G_RANDOM;
    grant_ppm   = 850000;
    start_up(1'b1, 32'h3F3F);
    for (int k = 0; k < 12; k++) begin
      core_cycles(500);
      reg_read(A_STATUS, s);
      if (s[19:16] > 8)
        fail($sformatf("held count %0d", s[19:16]));
    end
    reg_read(A_INSERTED, ins);
    if (ins == 0)
      fail("no idle inserted with the fill below FILL_LOW");
    finish_run(0, 1'b1);
  endtask

  task automatic run_ppm();
    logic [31:0] underruns, del, ins;
    rx_period = 1.280128;
    start_up(1'b1, 32'h1414);
    grant_mode = G_RATE;
    grant_rate = 0.7201;
    core_cycles(3000);
    mark_base(underruns);
    core_cycles(7000);
    rx_period = 1.279872;
    core_cycles(8000);
    reg_read(A_DELETED, del);
    reg_read(A_INSERTED, ins);
    if (del == 0 || ins == 0)
      fail($sformatf("expected both deletions (%0d) and insertions (%0d)", del, ins));
    finish_run(0, 1'b1, int'(underruns));
  endtask

  // RAMP_RATE and STATUS ramp active bit
  task automatic expect_ramp(input int rate, input bit active, input string what);
    logic [31:0] r, s;
    reg_read(A_RAMP_RATE, r);
    reg_read(A_STATUS, s);
    if (r !== {16'h0, 16'(rate)})
      fail($sformatf("%s: RAMP_RATE %0d, expected %0d", what, $signed(r[15:0]), rate));
    if (s[4] !== active)
      fail($sformatf("%s: STATUS ramp active is %b with RAMP_RATE %0d", what, s[4], $signed(r[15:0])));
  endtask

  // Write to FILL or CONTROL during a ramp
  task automatic other_config_write(input int turn, input logic [31:0] ramp);
    string name;
    if (turn % 2 == 0) begin
      name = "FILL";
      reg_write(A_FILL, 32'h2010);
    end else begin
      name = "CONTROL";
      reg_write(A_CONTROL, 32'h1);
    end
    expect_reg(A_RAMP, ramp, {"RAMP after a ", name, " write during the ramp"});
  endtask

  task automatic run_ramp();
    logic [31:0] underruns;
    int expected;
    start_up(1'b1);
    grant_mode = G_RATE;
    grant_rate = 0.7210;
    core_cycles(3000);
    mark_base(underruns);
    expect_ramp(0, 1'b0, "before the ramp");

    // Slow ramp, one step at each frame start. Each write and read lies
    // early in a frame, so the step count of every read is known.
    phase("Slow ramp, step 4 to 12, then retargeted to -8");
    wait_frames(1);
    core_cycles(10);
    reg_write(A_RAMP, {8'h0, 8'd4, 16'd12});
    expect_ramp(0, 1'b1, "ramp written");
    for (int f = 0; f < 4; f++) begin
      wait_frames(1);
      core_cycles(20);
      expected = (f + 1) * 4 > 12 ? 12 : (f + 1) * 4;
      expect_ramp(expected, expected != 12, $sformatf("frame %0d of the ramp, step 4, target 12", f + 1));
      other_config_write(f, {8'h0, 8'd4, 16'd12});
    end
    reg_write(A_RAMP, {8'h0, 8'd4, -16'sd8});
    expect_ramp(12, 1'b1, "retargeted from 12 to -8");
    for (int f = 0; f < 6; f++) begin
      wait_frames(1);
      core_cycles(20);
      expected = 12 - 4 * (f + 1) < -8 ? -8 : 12 - 4 * (f + 1);
      expect_ramp(expected, expected != -8, $sformatf("frame %0d after retargeting from 12 to -8", f + 1));
      other_config_write(f, {8'h0, 8'd4, -16'sd8});
    end
    reg_write(A_RAMP, {8'h0, 8'd8, 16'd0});
    expect_ramp(-8, 1'b1, "retargeted from -8 to 0");
    wait_frames(2);
    expect_ramp(0, 1'b0, "back at 0");

    // Steepest ramp: 1% in one frame
    phase("Steepest ramp: 1%% in one frame");
    reg_write(A_RAMP, {8'h0, 8'd19, 16'd19});
    expect_ramp(0, 1'b1, "steepest ramp written");
    wait_frames(1);
    grant_rate = 0.7210 * 1.01;
    wait_frames(6);
    expect_ramp(19, 1'b0, "during the ramp");
    reg_write(A_RAMP, {8'h0, 8'd19, 16'd0});
    wait_frames(1);
    grant_rate = 0.7210;
    wait_frames(4);
    expect_ramp(0, 1'b0, "after the ramp");
    finish_run(0, 1'b1, int'(underruns));
  endtask

  task automatic run_bad_blocks();
    logic [31:0] s;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 725000;
    core_cycles(1000);
    bad_pm = 6;
    odd_pm = 60;
    core_cycles(5000);
    bad_pm = 0;
    odd_pm = 0;
    core_cycles(500);

    // Every control type one bit away from a known type, in every lane
    phase("Near-miss block types");
    begin
      logic [7:0] near [$];
      for (int kind = 0; kind < 256; kind++)
        if (!known_type(8'(kind)))
          for (int b = 0; b < 8; b++)
            if (known_type(8'(kind) ^ (8'h1 << b))) begin
              near.push_back(8'(kind));
              break;
            end
      draining = 1'b1;
      while (in_pkt)
        @(negedge clk_rx);
      rx_directed = 1'b1;
      for (int w = 0; w < near.size(); w++) begin
        for (int i = 0; i < 8; i++)
          dir_word[66 * i +: 66] = {56'h0, near[(w + 3 * i) % near.size()], 2'b01};
        dir_send = 1'b1;
        repeat (2) @(negedge clk_rx);
      end
      rx_directed = 1'b0;
      draining = 1'b0;
    end
    core_cycles(1500);

    // Alignment loss
    phase("Alignment loss");
    allow_loss(6000.0);
    set_floor();
    rx_align_drv = 1'b0;
    core_cycles(150);
    reg_read(A_STATUS, s);
    if (!s[3] || s[0])
      fail($sformatf("STATUS %h during alignment loss", s));
    rx_align_drv = 1'b1;
    wait_progress(200, 3000, "after alignment loss");
    check_status(1'b1, "after alignment loss");
    core_cycles(2000);
    if (errblk_seen != bad_sent)
      fail($sformatf("%0d error blocks decoded, %0d bad blocks sent", errblk_seen, bad_sent));
    finish_run(0, 1'b0);
  endtask

  // Client reset against the adaptation gate: the stall holds from before
  // rd_active falls to well past the handshake, ends inside it, is absent,
  // or holds until grants return long after the handshake could have ended
  localparam int STALL_NONE = 0, STALL_ENDS = 1, STALL_OVER = 2, STALL_HELD = 3;
  localparam int GAP_WORDS  = 100;

  // What stops the reads
  localparam int CUT_RESET = 0, CUT_ALIGN = 1, CUT_ENABLE = 2, CUT_FORCE_LF = 3;

  // Held stall, in core cycles after the cause has ended
  localparam int OUTAGE_CYCLES    = 2000;
  localparam int OUTAGE_LOOKS [2] = '{500, 1800};

  // From grants returning to a STATUS read that shows rd_active. The rise
  // needs a few grants to open the gate, the two old words in R0 and R1 and
  // a local fault word, and the read adds up to 10 clk_fab cycles.
  localparam real RISE_BOUND_NS = 200.0;

  // STATUS read whose address phase is in the first clk_fab cycle after
  // rst_rx_n rises. Only the fields that cannot race the handshake are judged.
  task automatic status_after_client_reset();
    logic [31:0] s;
    bit err;
    int waits;
    wait (rst_rx_n === 1'b1);
    if (clk_fab)
      @(negedge clk_fab);
    ahb_xfer(1'b0, A_STATUS, 32'h0, 3'd2, s, err, waits);
    if (err)
      fail($sformatf("%s: STATUS read in the first clk_fab cycle after rst_rx_n rose ended with ERROR", phase_name));
    else if (s[2] || s[3] || s[4] || s[14:8] > 64 || s[19:16] > 8 || s[7:5] != 0 || s[15] ||
             s[31:20] != 0 || (!s[0] && s[14:8] != 0))
      fail($sformatf("%s: STATUS %h read in the first clk_fab cycle after rst_rx_n rose", phase_name, s));
    if (verbose)
      $display("%0.1f ns: STATUS %h, %0d wait states", $realtime, s, waits);
  endtask

  // Grants withheld after the cut, then returned
  task automatic held_outage(input longint up_cycle, input string cause_done);
    logic [31:0] s, dropped, dropped_before;
    real back_at, rise;

    // Core idle and counting nothing while grants are withheld
    reg_read(A_DROPPED, dropped_before);
    foreach (OUTAGE_LOOKS[k]) begin
      while (core_cycle < up_cycle + OUTAGE_LOOKS[k])
        @(negedge clk_core);
      reg_read(A_STATUS, s);
      reg_read(A_DROPPED, dropped);
      if (s[0])
        fail($sformatf("%s: STATUS rd_active is 1 with grants withheld, %0d core cycles after %s (STATUS %h)",
                       phase_name, OUTAGE_LOOKS[k], cause_done, s));
      else if (!s[1] || s[2] || s[3] || s[4] || s[14:8] != 0 || s[19:16] > 8 || s[7:5] != 0 ||
               s[15] || s[31:20] != 0)
        fail($sformatf("%s: STATUS %h with grants withheld, %0d core cycles after %s",
                       phase_name, s, OUTAGE_LOOKS[k], cause_done));
      if (dropped !== dropped_before)
        fail($sformatf("%s: CNT_DROPPED moved from %0d to %0d with grants withheld, %0d core cycles after %s",
                       phase_name, dropped_before, dropped, OUTAGE_LOOKS[k], cause_done));
    end
    while (core_cycle < up_cycle + OUTAGE_CYCLES)
      @(negedge clk_core);

    // Grants back, the marked gap cut to its usual length
    allow_loss(6000.0);
    if (gap_marks > GAP_WORDS)
      gap_marks = GAP_WORDS;
    discard_words = 1'b0;
    grant_mode = G_RANDOM;
    back_at = $realtime;
    s = '0;
    while (!s[0] && $realtime - back_at <= RISE_BOUND_NS)
      reg_read(A_STATUS, s);
    rise = $realtime - back_at;
    if (!s[0] || rise > RISE_BOUND_NS)
      fail($sformatf("%s: STATUS rd_active is %0b %0.1f ns after grants returned, bound %0.0f ns",
                     phase_name, s[0], rise, RISE_BOUND_NS));
    else
      $display("%0.1f ns: %s: STATUS rd_active 1, read %0.1f ns after grants returned",
               $realtime, phase_name, rise);
  endtask

  // New client opening with a marked gap of `words` words, its idles
  // counted from the local fault word to its first packet
  function automatic void open_gap(input int words);
    in_pkt      = 1'b0;
    data_left   = 0;
    idles_left  = 0;
    gap_marks   = words;
    gap_client  = client_now + 1;
    gap_watch   = 1'b1;
    gap_started = 1'b0;
    gap_done    = 1'b0;
    gap_idles   = 0;
  endfunction

  task automatic wait_gap(input string name);
    int n;
    n = 0;
    while (!gap_done && n < 3000) begin
      @(negedge clk_core);
      n++;
    end
    if (!gap_done)
      fail($sformatf("%s: the new client's first packet never reached the output", name));
    gap_watch = 1'b0;
  endtask

  task automatic client_reset_case(input string name, input int stall, input int cause = CUT_RESET);
    int width;
    longint up_cycle;
    phase(name);
    core_cycles(1500);

    // Old client: A1 well inside a jumbo packet
    pkt_min = 9600;
    pkt_max = 9600;
    @(negedge clk_rx);
    while (!in_pkt || data_left < 1100)
      @(negedge clk_rx);
    pkt_min = 64;
    pkt_max = 1518;
    repeat (60) @(negedge clk_rx);

    // Stall: grants withheld until staging is full. A CONTROL write takes up
    // to 10 clk_fab cycles to reach the core while the client keeps writing,
    // so it starts sooner to keep the buffer from filling.
    allow_loss(6000.0);
    if (stall != STALL_NONE) begin
      grant_mode = G_OFF;
      core_cycles(cause == CUT_ENABLE || cause == CUT_FORCE_LF ? 16 : 40);
    end

    // Cut, the new client opening with a marked gap. A held stall keeps the
    // gap going through the outage, whose words must all be discarded.
    set_floor();
    @(negedge clk_rx);
    case (cause)
      CUT_RESET:    rx_reset_req = 1'b1;
      CUT_ALIGN:    rx_align_drv = 1'b0;
      CUT_ENABLE:   reg_write(A_CONTROL, 32'h0);
      CUT_FORCE_LF: reg_write(A_CONTROL, 32'h3);
    endcase
    discard_words = stall == STALL_HELD;
    open_gap(stall == STALL_HELD ? GAP_WORDS + OUTAGE_CYCLES : GAP_WORDS);
    width = cause == CUT_ALIGN ? 1 + int'($urandom % 3) : 16;
    repeat (width) @(negedge clk_rx);
    case (cause)
      CUT_RESET:    rx_reset_req = 1'b0;
      CUT_ALIGN:    rx_align_drv = 1'b1;
      default:      reg_write(A_CONTROL, 32'h1);
    endcase

    // Grants return at once, ahead of the handshake's earliest end about 6
    // cycles after rst_rx_n rises, 60 cycles later, well past it, or after
    // the held outage
    fork
      if (cause == CUT_RESET)
        status_after_client_reset();
      begin
        if (cause == CUT_RESET)
          wait (rst_rx_n === 1'b1);
        up_cycle = core_cycle;
        if (stall == STALL_ENDS) begin
          grant_mode = G_ALWAYS;
          core_cycles(30);
        end else if (stall == STALL_OVER) begin
          core_cycles(60);
        end
        if (stall != STALL_HELD)
          grant_mode = G_RANDOM;
      end
    join
    if (stall == STALL_HELD)
      case (cause)
        CUT_RESET:    held_outage(up_cycle, "rst_rx_n rose");
        CUT_ALIGN:    held_outage(up_cycle, $sformatf("a %0d-cycle rx_align loss", width));
        CUT_ENABLE:   held_outage(up_cycle, "ENABLE returned");
        default:      held_outage(up_cycle, "FORCE_LF cleared");
      endcase

    wait_gap(name);
    wait_progress(200, 3000, name);
  endtask

  // Rest seen as local fault words. With the client silent, R0 and R1 hold
  // no word when rd_active falls, so A1 makes a local fault word at every
  // edge that the adaptation gate passes in the rest of at least 12 cycles.
  // With a grant in every cycle only a stall closes the gate. A stall needs
  // over 1,028 bits in staging after the grant, and the next grant leaves
  // at most 1,542 - 2 x 384 = 774, so the next stall needs a gain of over
  // 254 bits. Staging gains 2 bits a cycle and 130 at an overhead word, at
  // most 244 in 58 cycles, so two rests within 58 cycles lose one word at
  // most. Losses 30 cycles apart keep both rests within about 45.
  localparam int REST_EDGES     = 12;
  localparam int REST_SPACING   = 30;
  localparam int REST_MIN_WORDS = 2 * REST_EDGES - 1;

  task automatic run_reset_rx();
    logic [31:0] s, lf_before, lf_after, under_before, under_after;
    int words, decoded;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 720000;
    core_cycles(2500);

    // Minimum width, with a word in the first cycle after
    phase("Minimum width, with a word in the first cycle after");
    allow_loss(5000.0);
    set_floor();
    @(negedge clk_rx);
    rx_reset_req = 1'b1;
    repeat (16) @(negedge clk_rx);
    rx_reset_req = 1'b0;
    wait_progress(200, 3000, "after a short client reset");

    // Held low: every grant still gets a word, all local fault
    phase("Held low: every grant still gets a word, all local fault");
    core_cycles(1000);
    allow_loss(4000.0);
    set_floor();
    rx_reset_req = 1'b1;
    core_cycles(200);
    lf_only = 1'b1;
    check_status(1'b0, "client reset held");
    core_cycles(1300);
    lf_only = 1'b0;
    allow_loss(4000.0);
    rx_reset_req = 1'b0;
    wait_progress(200, 3000, "after a long client reset");

    // Pulse while staging is full and grants are paused
    phase("Pulse while staging is full and grants are paused");
    core_cycles(1000);
    allow_loss(6000.0);
    grant_mode = G_OFF;
    core_cycles(50);
    set_floor();
    @(negedge clk_rx);
    rx_reset_req = 1'b1;
    repeat (16) @(negedge clk_rx);
    rx_reset_req = 1'b0;
    core_cycles(30);
    grant_mode = G_RANDOM;
    wait_progress(200, 3000, "after a client reset with grants paused");

    // Pointers mid-buffer, buffer empty
    phase("Pointers mid-buffer, buffer empty");
    core_cycles(1000);
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    repeat (37) @(negedge clk_rx);
    rx_valid_pm = 0;
    core_cycles(400);
    allow_loss(5000.0);
    set_floor();
    @(negedge clk_rx);
    rx_reset_req = 1'b1;
    repeat (16) @(negedge clk_rx);
    rx_reset_req = 1'b0;
    rx_valid_pm = 1000;
    draining = 1'b0;
    idles_left = 40;
    wait_progress(200, 3000, "after a client reset with the buffer empty");
    core_cycles(1500);
    reg_read(A_STATUS, s);

    // Two one-cycle alignment losses, client silent. FILL_LOW 0 ends the
    // reserve pause, which would keep the last client words in R0 and R1.
    phase("Rest after one-cycle alignment losses");
    reg_write(A_FILL, 32'h3200);
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    repeat (8) @(negedge clk_rx);
    rx_valid_pm = 0;
    grant_mode = G_ALWAYS;
    core_cycles(300);
    allow_lf(2000.0);
    reg_read(A_LF_WORDS, lf_before);
    reg_read(A_UNDERRUN, under_before);
    decoded = lf_seen;
    repeat (2) begin
      @(posedge clk_rx);
      rx_align_drv = 1'b0;
      @(posedge clk_rx);
      rx_align_drv = 1'b1;
      core_cycles(REST_SPACING);
    end
    core_cycles(40);
    reg_read(A_LF_WORDS, lf_after);
    reg_read(A_UNDERRUN, under_after);

    // CNT_LF_WORDS also counts underrun words
    words   = int'(lf_after - lf_before) - int'(under_after - under_before);
    decoded = lf_seen - decoded;
    $display("%0.1f ns: %s: %0d local fault words counted at A1, %0d local fault blocks decoded, at least %0d words expected",
             $realtime, phase_name, words, decoded, REST_MIN_WORDS);
    if (words < REST_MIN_WORDS || decoded < 8 * REST_MIN_WORDS)
      fail($sformatf("%s: two rests gave %0d local fault words at A1 and %0d local fault blocks in the payload, at least %0d words expected",
                     phase_name, words, decoded, REST_MIN_WORDS));
    reg_write(A_FILL, 32'h2010);
    rx_valid_pm = 1000;
    draining = 1'b0;
    idles_left = 40;
    grant_mode = G_RANDOM;
    wait_progress(200, 3000, "after the alignment losses");

    // Client resets and other stops against the adaptation gate
    client_reset_case("Client reset inside a stall", STALL_OVER);
    client_reset_case("Stall ending inside the handshake", STALL_ENDS);
    client_reset_case("Client reset with no stall", STALL_NONE);
    client_reset_case("Grants withheld after a client reset", STALL_HELD);
    client_reset_case("Grants withheld after an alignment loss", STALL_HELD, CUT_ALIGN);
    client_reset_case("Grants withheld across an ENABLE toggle", STALL_HELD, CUT_ENABLE);
    client_reset_case("Grants withheld across a FORCE_LF pulse", STALL_HELD, CUT_FORCE_LF);
    core_cycles(1000);
    finish_run(0, 1'b0);
  endtask

  task automatic run_reset_core();
    logic [31:0] data, s;
    bit err;
    int waits;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 720000;
    core_cycles(2500);

    // The last transfer to the core before the reset writes FILL, so the
    // configuration sent again after it must come from the register copy
    reg_write(A_FILL, 32'h2010);

    // Minimum width mid-traffic, grants every cycle after it, AHB access in
    // the first clk_fab cycle after it
    phase("short core reset");
    allow_loss(5000.0);
    @(negedge clk_core);
    core_reset_req = 1'b1;
    core_cycles(16);
    grant_mode = G_ALWAYS;
    forever begin
      real next_fall;
      @(posedge clk_core);
      next_fall = $realtime + core_period / 2.0;
      if (fab_rise_after(next_fall) - next_fall > 0.15)
        break;
    end
    core_reset_req = 1'b0;
    @(negedge clk_core);
    ahb_xfer(1'b0, A_STATUS, 32'h0, 3'd2, data, err, waits);
    if (!err)
      fail("STATUS read in the first clk_fab cycle after a core reset ended OKAY");
    grant_mode = G_RANDOM;
    core_cycles(100);
    check_status(1'b1, "after a short core reset");
    wait_progress(200, 3000, "after a short core reset");
    core_cycles(1000);

    // No deletion inside the band after the configuration is sent again
    expect_reg(A_DELETED, 32'h0, "CNT_DELETED after a core reset, configuration sent again");
    expect_reg(A_FILL, 32'h2010, "FILL after a core reset");

    // Every gate closed: no grants, block disabled
    phase("Every gate closed: no grants, block disabled");
    allow_loss(8000.0);
    grant_mode = G_OFF;
    core_cycles(200);
    reg_write(A_CONTROL, 32'h0);
    core_cycles(200);
    @(negedge clk_core);
    core_reset_req = 1'b1;
    core_cycles(16);
    core_reset_req = 1'b0;
    core_cycles(6);
    lf_only = 1'b1;
    grant_mode = G_RANDOM;
    core_cycles(1000);
    expect_reg(A_CONTROL, 32'h0, "CONTROL after a core reset");
    lf_only = 1'b0;
    allow_loss(6000.0);
    reg_write(A_CONTROL, 32'h1);
    wait_progress(200, 3000, "after a core reset with every gate closed");

    // Client clock stopped
    phase("Client clock stopped");
    core_cycles(1000);
    allow_loss(20000.0);
    set_floor();
    @(negedge clk_rx);
    rx_clock_on = 1'b0;
    core_cycles(300);
    lf_only = 1'b1;
    reg_read(A_STATUS, s);
    if (!s[2] || s[1] || s[0])
      fail($sformatf("STATUS %h with clk_rx stopped", s));
    reg_read(A_GRANTS, data);
    core_cycles(200);
    lf_only = 1'b0;
    @(negedge clk_core);
    core_reset_req = 1'b1;
    core_cycles(16);
    core_reset_req = 1'b0;
    core_cycles(200);
    lf_only = 1'b1;
    reg_read(A_STATUS, s);
    if (!s[2] || s[0])
      fail($sformatf("STATUS %h with clk_rx stopped after a core reset", s));
    core_cycles(800);
    if (sof_seen == 0 || lf_seen == 0)
      fail("no framed local fault after a core reset with clk_rx stopped");
    lf_only = 1'b0;
    allow_loss(6000.0);
    rx_clock_on = 1'b1;
    wait_progress(200, 3000, "after clk_rx restarted");
    core_cycles(1500);
    finish_run(0, 1'b0);
  endtask

  task automatic run_regs();
    logic [11:0] unmapped [5] = '{12'h018, 12'h0FC, 12'h120, 12'h800, 12'hFFC};
    logic [31:0] data;
    bit err;
    int waits;
    start_up(1'b0);
    grant_mode = G_RANDOM;
    grant_ppm  = 720000;
    core_cycles(300);

    // Fabric registers
    expect_reg(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_reg(A_CONTROL, 32'h0, "CONTROL reset");
    expect_reg(A_FILL, 32'h2010, "FILL reset");
    expect_reg(A_RAMP, 32'h0, "RAMP reset");
    reg_write(A_FILL, 32'hFFFF_FFFF);
    expect_reg(A_FILL, {18'h0, FILL_MAX, 2'h0, FILL_MAX}, "FILL fields, each above its largest value");
    reg_write(A_FILL, 32'hFFFF_C1C1);
    expect_reg(A_FILL, 32'h0101, "FILL fields");
    reg_write(A_FILL, 32'h2010);
    reg_write(A_RAMP, 32'hFFFF_FFFF);
    expect_reg(A_RAMP, 32'h00FF_FFFF, "RAMP fields");
    reg_write(A_RAMP, 32'h0);
    reg_write(A_CONTROL, 32'hFFFF_FFFE);
    expect_reg(A_CONTROL, 32'h2, "CONTROL fields");
    reg_write(A_CONTROL, 32'h0);
    reg_write(A_ID, 32'h0);
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] a;
      a = unmapped[i];
      reg_write(a, 32'hA5A5_A5A5);
      expect_reg(a, 32'h0, "unmapped address");
    end

    // Core registers with the block disabled
    check_status(1'b0, "block disabled");
    reg_read(A_STATUS, data);
    if (!data[1] || data[2])
      fail($sformatf("STATUS %h with the client running and the block disabled", data));
    for (int a = 0; a < 8; a++) begin
      ahb_xfer(1'b0, 12'h100 + 12'(4 * a), 32'h0, 3'd2, data, err, waits);
      if (err)
        fail($sformatf("counter %0d read ended with ERROR with the block disabled", a));
      if (waits > 24)
        fail($sformatf("counter %0d read took %0d wait states", a, waits));
    end
    expect_reg(A_RAMP_RATE, 32'h0, "RAMP_RATE disabled");
    reg_read(A_LF_WORDS, data);
    if (data == 0)
      fail("no local fault word counted with the block disabled");

    // Snapshot against the bench's own grant count
    grant_mode = G_OFF;
    core_cycles(20);
    expect_reg(A_GRANTS, grants_taken, "CNT_GRANTS with grants stopped");
    reg_write(A_GRANTS, 32'h0);
    expect_reg(A_GRANTS, grants_taken, "CNT_GRANTS after a write");
    expect_reg(A_FRAMES, sof_seen, "CNT_FRAMES with grants stopped");
    grant_mode = G_RANDOM;

    // Transfer sizes other than 32 bits
    phase("Transfer sizes other than 32 bits");
    expect_error(1'b0, A_ID, 3'd0, "byte read");
    expect_error(1'b1, A_CONTROL, 3'd1, "halfword write");
    expect_error(1'b0, A_GRANTS, 3'd3, "doubleword read");
    expect_reg(A_CONTROL, 32'h0, "CONTROL after an ERROR write");

    // Write then read of the same register, back to back
    phase("Back-to-back transfers");
    begin
      ahb_step_t seq [$];
      seq = '{step_write(A_FILL, 32'h2814), step_read(A_FILL, 32'h2814),
              step_write(A_RAMP, 32'h0024_0010), step_read(A_RAMP, 32'h0024_0010),
              step_write(A_CONTROL, 32'h2), step_read(A_CONTROL, 32'h2),
              step_write(A_FILL, 32'h2010), step_read(A_RAMP, 32'h0024_0010),
              step_write(A_CONTROL, 32'h0), step_read(A_RAMP, 32'h0024_0010),
              step_read(A_CONTROL, 32'h0), step_read(A_FILL, 32'h2010),
              step_write(A_ID, 32'h0), step_read(A_ID, ID_VALUE),
              step_write(12'h018, 32'hA5A5_A5A5), step_read(12'h018, 32'h0),
              step_peek(A_STATUS), step_peek(A_GRANTS), step_read(A_ID, ID_VALUE)};
      ahb_pipe(seq, "write then read");

      // Transfer at once after each ERROR
      seq = '{step_read(A_ID, 32'h0, 3'd0, 1'b1), step_read(A_ID, ID_VALUE),
              step_write(A_CONTROL, 32'h2, 3'd1, 1'b1), step_write(A_CONTROL, 32'h2),
              step_read(A_CONTROL, 32'h2),
              step_read(A_GRANTS, 32'h0, 3'd3, 1'b1), step_read(A_STATUS, 32'h0, 3'd0, 1'b1),
              step_peek(A_LF_WORDS),
              step_write(A_RAMP, 32'h0, 3'd0, 1'b1), step_write(A_RAMP, 32'h0),
              step_read(A_RAMP, 32'h0), step_write(A_CONTROL, 32'h0),
              step_read(A_CONTROL, 32'h0)};
      ahb_pipe(seq, "transfer at once after ERROR");
    end

    // Core in reset
    phase("Core in reset");
    @(negedge clk_core);
    core_reset_req = 1'b1;
    core_cycles(40);
    expect_error(1'b0, A_STATUS, 3'd2, "STATUS with the core in reset");
    expect_error(1'b0, A_DROPPED, 3'd2, "counter with the core in reset");
    expect_error(1'b1, A_CONTROL, 3'd2, "CONTROL write with the core in reset");
    expect_reg(A_CONTROL, 32'h0, "CONTROL after a write refused in core reset");
    expect_reg(A_ID, ID_VALUE, "ID with the core in reset");
    begin
      ahb_step_t seq [$];
      seq = '{step_read(A_STATUS, 32'h0, 3'd2, 1'b1), step_read(A_ID, ID_VALUE),
              step_write(A_FILL, 32'h2814, 3'd2, 1'b1), step_read(A_FILL, 32'h2010),
              step_read(A_GRANTS, 32'h0, 3'd2, 1'b1), step_write(A_CONTROL, 32'h1, 3'd2, 1'b1),
              step_read(A_CONTROL, 32'h0)};
      ahb_pipe(seq, "core in reset, back to back");
    end
    core_reset_req = 1'b0;
    core_cycles(40);
    reg_write(A_CONTROL, 32'h1);

    // Core enters reset while a read waits
    phase("Core enters reset while a read waits");
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = A_GRANTS;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    core_reset_req = 1'b1;
    waits = 0;
    while (!ahb_hreadyout && waits < 300) begin
      @(negedge clk_fab);
      waits++;
    end
    if (waits >= 300)
      fail("read hangs when the core enters reset");
    @(negedge clk_fab);
    core_cycles(20);
    core_reset_req = 1'b0;
    allow_loss(6000.0);
    core_cycles(60);
    wait_progress(100, 4000, "after the core reset with a read waiting");

    // Register block reset at minimum width
    phase("Register block reset at minimum width");
    core_cycles(1000);
    allow_loss(8000.0);
    set_floor(140.0);
    rst_fab_n = 1'b0;
    for (int k = 0; k < 16; k++) begin
      @(negedge clk_fab);
      if (fab_rises >= 4 && (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== 32'h0))
        fail($sformatf("AHB outputs not idle during a register block reset (hreadyout %b, hresp %b, hrdata %h)",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    rst_fab_n = 1'b1;
    ahb_xfer(1'b1, A_CONTROL, 32'h1, 3'd2, data, err, waits);
    if (err || waits != 0)
      fail("transfer in the first cycle after a register block reset was not ignored");
    expect_reg(A_ID, ID_VALUE, "ID on the third edge after a register block reset");
    expect_reg(A_CONTROL, 32'h0, "CONTROL after a write in the first cycle out of reset");
    core_cycles(400);
    lf_only = 1'b1;
    check_status(1'b0, "after a register block reset");
    core_cycles(800);
    lf_only = 1'b0;
    allow_loss(6000.0);
    reg_write(A_CONTROL, 32'h1);
    wait_progress(200, 3000, "after a register block reset");
    core_cycles(1000);
    finish_run(0, 1'b0);
  endtask

  // A1 decision to output register, in clk_core cycles
  localparam int A1_BURST_CYCLES = 11;
  localparam int A1_RATE_CYCLES  = 17;

  // Loss of alignment clears rd_active at a known edge, so the first local
  // fault word is decided at A1 a fixed number of cycles after the pin
  // falls: up to one cycle to the first sampling edge, two synchronizer
  // stages, the rd_active register, the two reads already in R0 and R1 and
  // at most one flush. The word then has its A1 latency to reach the output.
  localparam int ALIGN_TO_A1_CYCLES = 6;
  task automatic align_probe(output real reaction);
    int n;
    allow_loss(400.0);
    set_floor(0.0);
    lf_probe = 1'b1;
    @(negedge clk_rx);
    rx_align_drv = 1'b0;
    @(negedge clk_rx);
    n = 0;
    while (lf_probe && n < 100) begin
      @(negedge clk_core);
      n++;
    end
    if (lf_probe) begin
      fail("no local fault after a loss of alignment");
      lf_probe = 1'b0;
    end
    reaction = lf_first_at - align_fell_at;
    repeat (8) @(negedge clk_rx);
    rx_align_drv = 1'b1;
  endtask

  task automatic run_latency();
    logic [31:0] underruns;
    real reaction, bound, rate_bound, burst_max, rate_max, client_burst, client_rate, rate_sum;
    int burst_n, rate_n;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    core_cycles(3000);
    mark_base(underruns);

    bound      = real'(ALIGN_TO_A1_CYCLES + A1_BURST_CYCLES) * core_period;
    rate_bound = real'(ALIGN_TO_A1_CYCLES + A1_RATE_CYCLES) * core_period;
    burst_max = 0.0;
    rate_max = 0.0;
    rate_sum = 0.0;
    client_burst = 0.0;
    client_rate = 0.0;
    burst_n = 0;
    rate_n = 0;

    // Bursts of grants in every cycle, staging and reserve full beforehand
    for (int k = 0; k < 8; k++) begin
      grant_mode = G_RANDOM;
      lat_max = 0.0;
      core_cycles(400);
      if (lat_max > client_rate)
        client_rate = lat_max;
      grant_mode = G_ALWAYS;
      lat_max = 0.0;
      core_cycles(24 + 3 * k);
      if (lat_max > client_burst)
        client_burst = lat_max;
    end
    grant_mode = G_RANDOM;
    expect_reg(A_UNDERRUN, underruns, "CNT_UNDERRUN after the bursts");

    // Loss of alignment inside bursts and at the ODUflex grant rate. The
    // buffer restarts empty after each loss, so underruns are not checked.
    for (int k = 0; k < 12; k++) begin
      grant_mode = G_RANDOM;
      core_cycles(400 + 7 * k);
      if (k < 6) begin
        grant_mode = G_ALWAYS;
        core_cycles(12 + 3 * k);
      end
      align_probe(reaction);
      if (k < 6) begin
        burst_n++;
        if (reaction > burst_max)
          burst_max = reaction;
        if (reaction > bound)
          fail($sformatf("first local fault %0.2f ns after the loss of alignment with a grant in every cycle, bound %0.2f ns",
                         reaction, bound));
      end else begin
        rate_n++;
        rate_sum += reaction;
        if (reaction > rate_max)
          rate_max = reaction;
        if (reaction > rate_bound)
          fail($sformatf("first local fault %0.2f ns after the loss of alignment at the ODUflex grant rate, bound %0.2f ns",
                         reaction, rate_bound));
      end
    end
    grant_mode = G_RANDOM;
    core_cycles(500);

    $display("latency bounds: A1 to output at most %0d cycles with a grant in every cycle, %0d at the ODUflex grant rate; rx_align to A1 at most %0d",
             A1_BURST_CYCLES, A1_RATE_CYCLES, ALIGN_TO_A1_CYCLES);
    $display("alignment loss to first local fault: grants every cycle max %0.2f ns (%0.1f cycles, %0d probes, bound %0.1f), 72%% grants max %0.2f ns (%0.1f cycles, %0d probes, bound %0.1f) mean %0.2f ns",
             burst_max, burst_max / core_period, burst_n, bound / core_period,
             rate_max, rate_max / core_period, rate_n, rate_bound / core_period, rate_sum / real'(rate_n));
    $display("client word to payload: bursts max %0.2f ns, 72%% grants max %0.2f ns", client_burst, client_rate);
    finish_run(0, 1'b0);
  endtask

  task automatic run_jumbo();
    logic [31:0] underruns;
    start_up(1'b1);
    grant_mode = G_RATE;
    grant_rate = 0.72017 * 1.01;
    pkt_min = 9600;
    pkt_max = 9600;
    ipg_min = 1;
    ipg_max = 2;
    core_cycles(2500);
    mark_base(underruns);
    core_cycles(12000);
    finish_run(0, 1'b1, int'(underruns));
  endtask

  // ==========================================================================
  // Directed runs
  // ==========================================================================

  localparam logic [7:0] BLOCK_TYPES [15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                                              8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  function automatic logic [527:0] data_word();
    logic [527:0] w;
    for (int i = 0; i < 8; i++)
      w[66 * i +: 66] = {64'h0, 2'b10};
    return w;
  endfunction

  task automatic run_xcode();
    logic [7:0]   leading [8] = '{8'h78, 8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h1E};
    logic [7:0]   closing [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    logic [7:0]   mixed   [8] = '{8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h1E, 8'h87, 8'h99};
    logic [527:0] w;

    // Local fault words after a core reset with the client off
    phase("Core reset with ENABLE 0, a grant in every cycle");
    grant_mode    = G_ALWAYS;
    lf_code_left  = 64;
    lf_code_index = 0;
    lf_only       = 1'b1;
    start_up(1'b0);
    core_cycles(200);
    lf_only = 1'b0;
    if (lf_code_left > 0)
      fail_phase($sformatf("%s: only %0d of 64 257b blocks decoded", phase_name, lf_code_index));
    lf_code_left = 0;

    // Each block type first in its group at each position. Lanes p and
    // p + 4 carry the controls and every other lane a data block, so each
    // control is the first one of its group whatever the group boundaries,
    // and a start is always closed by a terminate in the same word. A word
    // of data blocks leads, since a group can begin in the word before.
    phase("Every block type as the first control block, at every position");
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    reg_write(A_CONTROL, 32'h1);
    wait_progress(200, 3000, "after ENABLE");
    core_cycles(1500);
    foreach (first_seen[k])
      first_seen[k] = '0;
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    dir_queue.push_back(data_word());
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        w = data_word();
        w[66 * p +: 66]       = {56'h0, leading[k], 2'b01};
        w[66 * (p + 4) +: 66] = {56'h0, closing[(k + 2 * p) % 8], 2'b01};
        dir_queue.push_back(w);
      end

    // Groups with further control blocks after the first
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 8; i++)
        w[66 * i +: 66] = {56'h0, mixed[(i + r) % 8], 2'b01};
      dir_queue.push_back(w);
    end
    rx_directed = 1'b1;
    while (dir_queue.size() > 0)
      @(negedge clk_rx);
    rx_directed = 1'b0;
    draining = 1'b0;
    core_cycles(1500);

    foreach (BLOCK_TYPES[k])
      for (int j = 0; j < 4; j++)
        if (!first_seen[BLOCK_TYPES[k][3:0]][j])
          fail_phase($sformatf("%s: type %h never decoded correctly as the first control block at position %0d",
                         phase_name, BLOCK_TYPES[k], j));
    finish_run(0, 1'b0);
  endtask

  localparam int DRAIN_ROUNDS = 12;

  task automatic run_drain();
    logic [31:0] underruns_before, underruns_after, s;
    pkt_min = 64;
    pkt_max = 300;
    ipg_min = 8;
    ipg_max = 30;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    core_cycles(4000);

    // Buffer and staging full, then a grant in every cycle, with deletion
    // asked for throughout. Words dropped on the full buffer are allowed.
    // The band returns to 16 to 32 between rounds, since a deletion asked
    // for at a grant rate above the client's would empty the buffer. The
    // pause grows by 3 cycles a round to move the burst against the traffic.
    for (int round = 0; round < DRAIN_ROUNDS; round++) begin
      phase($sformatf("FILL_LOW 0, FILL_HIGH 0, grants withheld for 200 cycles, then in every cycle for 120 (round %0d)",
                      round + 1));
      reg_write(A_FILL, 32'h0);
      reg_read(A_UNDERRUN, underruns_before);
      allow_jumps(3000.0);
      grant_mode = G_OFF;
      core_cycles(200 + 3 * round);
      grant_mode = G_ALWAYS;
      core_cycles(120);
      grant_mode = G_RANDOM;
      reg_read(A_UNDERRUN, underruns_after);
      reg_read(A_STATUS, s);
      reg_write(A_FILL, 32'h2010);
      if (underruns_after != underruns_before)
        fail_phase($sformatf("%s: CNT_UNDERRUN went from %0d to %0d with client words in the buffer (fill %0d words after the run)",
                       phase_name, underruns_before, underruns_after, s[14:8]));
      core_cycles(1200 + 37 * round);
    end

    // Grants spread at the ODUflex rate, deletion inside the band from a
    // negative ramp
    ipg_max = 60;
    drain_spread(32'h3028, {8'h0, 8'd255, -16'sd20}, 20000,
                 "FILL_LOW 40, FILL_HIGH 48, RAMP_STEP 255, RAMP_TARGET -20, grants at 72.2%");
    drain_spread(32'h2010, {8'h0, 8'd255, -16'sd40}, 12000,
                 "FILL_LOW 16, FILL_HIGH 32, RAMP_STEP 255, RAMP_TARGET -40, grants at 72.2%");
    finish_run(-1, 1'b0);
  endtask

  task automatic drain_spread(input logic [31:0] fill, input logic [31:0] ramp, input int cycles,
                              input string name);
    logic [31:0] underruns_before, underruns_after, s;
    int low;
    phase(name);
    reg_write(A_FILL, fill);
    reg_write(A_RAMP, ramp);
    reg_read(A_UNDERRUN, underruns_before);
    low = 64;
    for (int k = 0; k < cycles / 500; k++) begin
      core_cycles(500);
      reg_read(A_STATUS, s);
      if (s[14:8] < low)
        low = s[14:8];
    end
    reg_read(A_UNDERRUN, underruns_after);
    if (underruns_after != underruns_before)
      fail_phase($sformatf("%s: CNT_UNDERRUN went from %0d to %0d in %0d core cycles, fill never read below %0d words",
                     phase_name, underruns_before, underruns_after, cycles, low));
    reg_write(A_RAMP, 32'h0);
    core_cycles(1000);
  endtask

  // Grant runs against a full buffer (specification, section 10). Each
  // repetition has grants spread at 72.2% for 800 core cycles, none for 200
  // (the pause), then a grant in every cycle for 120 (the grant run). Ten
  // more repetitions spread the grants at 70.0%, below the client's rate, so
  // that the buffer holds a few words when the pause begins and the words
  // in flight carry deletions as well as stages that an empty buffer left.
  // FILL_LOW and FILL_HIGH stay at 0, so delete is asked throughout and the
  // reserve pause never starts. The spread grants outrun the client and let
  // the buffer run empty inside packets; in the pause the buffer and
  // staging fill and client words are dropped. The buffer still holds
  // client words at the end of each grant run, so none of its grants may
  // find staging short.
  localparam int GRANT_RUNS    = 20;
  localparam int RUNS_AT_FIRST = 10;
  localparam int SPREAD_CYCLES = 800;
  localparam int HOLD_CYCLES   = 200;
  localparam int RUN_CYCLES    = 120;

  // CNT_UNDERRUN, read while grants are withheld: with no grant it cannot
  // change, so the value read counts every grant before the pause
  task automatic read_underruns_in_pause(input int cycles, output logic [31:0] count);
    grant_mode = G_OFF;
    fork
      core_cycles(cycles);
      begin
        core_cycles(8);
        reg_read(A_UNDERRUN, count);
      end
    join
  endtask

  // Verdict on one grant run, taken after its last word and the two words
  // after it have been decoded, so that an underrun word that begins in its
  // last word is complete. An underrun word begins in the payload word of
  // the grant that found staging short, so the count is of the grants of
  // this run that found staging short, and none of the spread grants before
  // or after it.
  task automatic check_grant_run(input int run, input int from, input int to, output int fill);
    logic [31:0] s;
    int found, n;
    reg_read(A_STATUS, s);
    fill = int'(s[14:8]);
    n = 0;
    while (words_out < to + 2 && n < 200) begin
      @(negedge clk_core);
      n++;
    end
    if (words_out < to + 2)
      fail_phase($sformatf("grant run %0d: only %0d of %0d payload words decoded", run + 1, words_out, to + 2));
    found = underruns_in(from, to);
    $display("%0.1f ns: grant run %0d: %0d underruns in its %0d grants, fill %0d words in STATUS after it",
             $realtime, run + 1, found, to - from, fill);
    if (!s[0])
      fail_phase($sformatf("grant run %0d: STATUS rd_active is 0 after the run, so local fault words are not only underruns",
                           run + 1));
    if (found > 0)
      fail_phase($sformatf("grant run %0d of %0d: %0d underruns in its %0d grants with client words in the buffer (fill %0d words in STATUS after the run)",
                           run + 1, GRANT_RUNS, found, to - from, fill));
  endtask

  task automatic run_grant_runs();
    // Payload word numbers: start of each spread period, of each pause in
    // which CNT_UNDERRUN is read, and the first and next-after-last word of
    // each grant run
    int spread_from [GRANT_RUNS];
    int pause_at    [GRANT_RUNS + 2];
    int run_from    [GRANT_RUNS];
    int run_to      [GRANT_RUNS];
    int fill_after  [GRANT_RUNS];
    int fill_before [GRANT_RUNS];
    int spread_found, decoded, spread_total;
    logic [31:0] counted [GRANT_RUNS + 2];
    logic [31:0] s;
    string spread_list;

    pkt_min = 64;
    pkt_max = 300;
    ipg_min = 8;
    ipg_max = 30;
    start_up(1'b1, 32'h0);
    grant_mode   = G_RATE;
    grant_rate   = 0.722;
    grant_credit = 0.0;
    core_cycles(2000);

    // Base of the count
    phase("Grants withheld for 40 cycles, CNT_UNDERRUN read as the base");
    pause_at[0] = grants_taken;
    read_underruns_in_pause(40, counted[0]);
    underrun_from = pause_at[0];

    for (int r = 0; r < GRANT_RUNS; r++) begin
      real spread_rate;
      spread_rate = r < RUNS_AT_FIRST ? 0.722 : 0.700;
      phase($sformatf("FILL_LOW 0, FILL_HIGH 0, grants spread at %0.1f%% for %0d cycles, withheld for %0d, then in every cycle for %0d (repetition %0d)",
                      100.0 * spread_rate, SPREAD_CYCLES, HOLD_CYCLES, RUN_CYCLES, r + 1));

      // Underruns are allowed while the grants are spread; each local fault
      // word is counted instead as an underrun word in its payload word
      allow_lf((SPREAD_CYCLES + HOLD_CYCLES + RUN_CYCLES + 100) * core_period);

      // Grants spread evenly, never two cycles in a row without one.
      // The fill is read in its last 40 cycles, for information: an empty
      // buffer there leaves stages without a word when the stall begins.
      spread_from[r] = grants_taken;
      grant_credit   = 0.0;
      grant_rate     = spread_rate;
      grant_mode     = G_RATE;
      fork
        core_cycles(SPREAD_CYCLES);
        if (r > 0)
          check_grant_run(r - 1, run_from[r - 1], run_to[r - 1], fill_after[r - 1]);
        begin
          core_cycles(SPREAD_CYCLES - 40);
          reg_read(A_STATUS, s);
          fill_before[r] = int'(s[14:8]);
        end
      join

      // Pause: no grant; client words dropped on the full buffer are allowed
      allow_jumps((HOLD_CYCLES + RUN_CYCLES + 400) * core_period);
      pause_at[r + 1] = grants_taken;
      read_underruns_in_pause(HOLD_CYCLES, counted[r + 1]);

      // Grant run: a grant in every cycle
      run_from[r] = grants_taken;
      grant_mode  = G_ALWAYS;
      core_cycles(RUN_CYCLES);
      run_to[r] = grants_taken;
      if (run_to[r] - run_from[r] != RUN_CYCLES)
        fail_phase($sformatf("%s: %0d grants in the grant run, expected %0d",
                             phase_name, run_to[r] - run_from[r], RUN_CYCLES));
    end

    // Spread grants after the last grant run, then the last count
    phase("Grants spread at 72.2% after the last grant run, then withheld for 40 cycles");
    grant_rate = 0.722;
    allow_lf((SPREAD_CYCLES + 100) * core_period);
    grant_credit = 0.0;
    grant_mode   = G_RATE;
    fork
      core_cycles(SPREAD_CYCLES);
      check_grant_run(GRANT_RUNS - 1, run_from[GRANT_RUNS - 1], run_to[GRANT_RUNS - 1],
                      fill_after[GRANT_RUNS - 1]);
    join
    pause_at[GRANT_RUNS + 1] = grants_taken;
    read_underruns_in_pause(40, counted[GRANT_RUNS + 1]);
    grant_credit = 0.0;
    grant_mode   = G_RATE;
    while (words_out < pause_at[GRANT_RUNS + 1] + 2)
      @(negedge clk_core);

    // Underruns while the grants were spread, for information
    spread_total = 0;
    spread_list  = "";
    for (int r = 0; r < GRANT_RUNS; r++) begin
      spread_found = underruns_in(spread_from[r], pause_at[r + 1]);
      spread_total += spread_found;
      spread_list  = {spread_list, $sformatf(" %0d", spread_found)};
    end
    $display("underruns with grants spread (information), repetitions 1 to %0d:%s, total %0d",
             GRANT_RUNS, spread_list, spread_total);
    spread_list = "";
    foreach (fill_before[r])
      spread_list = {spread_list, $sformatf(" %0d", fill_before[r])};
    $display("fill in STATUS in the last 40 cycles of spread grants before each pause, words:%s", spread_list);
    spread_list = "";
    foreach (fill_after[r])
      spread_list = {spread_list, $sformatf(" %0d", fill_after[r])};
    $display("fill in STATUS after each grant run, words:%s", spread_list);

    // Every underrun word decoded between two pauses is one that
    // CNT_UNDERRUN counted there
    for (int k = 1; k < GRANT_RUNS + 2; k++) begin
      decoded = underruns_in(pause_at[k - 1], pause_at[k]);
      if (int'(counted[k] - counted[k - 1]) != decoded)
        fail_phase($sformatf("CNT_UNDERRUN rose by %0d between pauses %0d and %0d, %0d underrun words decoded from those grants",
                             counted[k] - counted[k - 1], k - 1, k, decoded));
    end
    $display("CNT_UNDERRUN %0d at the base, %0d at the end, %0d underrun words decoded",
             counted[0], counted[GRANT_RUNS + 1], underrun_words.size());

    reg_write(A_FILL, 32'h2010);
    finish_run(-1, 1'b0);
  endtask

  task automatic fill_phase(input logic [31:0] fill, input int cycles, input string name);
    logic [31:0] dropped_before, dropped_after, s;
    int high;
    phase(name);
    reg_read(A_DROPPED, dropped_before);
    reg_write(A_FILL, fill);
    high = 0;
    for (int k = 0; k < cycles / 500; k++) begin
      core_cycles(500);
      reg_read(A_STATUS, s);
      if (s[14:8] > high)
        high = s[14:8];
    end
    reg_read(A_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail_phase($sformatf("%s: CNT_DROPPED went from %0d to %0d in %0d core cycles, fill read up to %0d words",
                     phase_name, dropped_before, dropped_after, cycles, high));
  endtask

  task automatic run_fill_max();
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    core_cycles(2000);
    fill_phase(32'h3D3A, 15000, "FILL_LOW 58, FILL_HIGH 61, grants at 72.2%");
    fill_phase(32'h3F3F, 15000, "FILL_LOW 63, FILL_HIGH 63, grants at 72.2%");

    // Long gaps, so that ADJ_PER_WORD 1 also tracks a 1% offset
    ipg_min = 8;
    ipg_max = 30;
    grant_mode = G_RATE;
    grant_rate = 0.72017 * 0.99;
    fill_phase(32'h3A10, 15000, "FILL_LOW 16, FILL_HIGH 58, grants 1% below the client");
    finish_run(0, 1'b0);
  endtask

  // clk_rx stops once the client side has written `target` words since its
  // pointer was cleared, with two more words in its input and check
  // registers. The client is quiet through a client reset and its
  // handshake, so the pointer counts every word sent after that. The core
  // sees the pointer of one edge before, so at 128 words it sees 127 and
  // the pipeline's writes take it through 0.
  task automatic wrap_stop_case(input int target, input int stop_cycles, input bit core_reset);
    logic [31:0] s;
    int unsigned base, first_stuck;
    int n, errors_before;
    string name;
    name = $sformatf("clk_rx stopped after %0d words written, for %0d core cycles", target, stop_cycles);
    if (core_reset)
      name = {name, ", core reset inside the stop"};
    phase(name);
    errors_before = errors;

    // Quiet client, pointer cleared
    draining = 1'b1;
    while (in_pkt)
      @(negedge clk_rx);
    rx_valid_pm = 0;
    core_cycles(100);
    allow_loss(5000.0);
    @(negedge clk_rx);
    rx_reset_req = 1'b1;
    repeat (16) @(negedge clk_rx);
    rx_reset_req = 1'b0;
    poll_active(s, n);
    if (!s[0])
      fail_phase($sformatf("%s: STATUS rd_active stays 0 after the client reset", phase_name));
    repeat (4) @(negedge clk_rx);

    // A word in every cycle up to the stop
    base = cand_count;
    draining = 1'b0;
    rx_valid_pm = 1000;
    wait (cand_count >= base + 8 * (target + 2));
    @(posedge clk_rx);
    rx_clock_on = 1'b0;
    allow_loss(8000.0);
    set_floor();

    // The words in the pipeline, and the one presented as the clock
    // stopped, were not written before the stop and must never be read
    core_cycles(2);
    first_stuck = base + 8 * target;
    if (cand_count != base + 8 * (target + 3))
      fail_phase($sformatf("%s: %0d words sent before the stop, expected %0d",
                     phase_name, (cand_count - base) / 8, target + 3));
    for (int unsigned i = first_stuck; i < cand_count; i++)
      cand_forbid[i % RING] = 1'b1;

    if (core_reset) begin
      core_cycles(8);
      core_reset_req = 1'b1;
      core_cycles(16);
      core_reset_req = 1'b0;
      core_cycles(stop_cycles - 26);
    end else begin
      core_cycles(stop_cycles - 2);
    end
    rx_clock_on = 1'b1;
    wait_progress(200, 3000, phase_name);
    core_cycles(600);
    if (errors > errors_before)
      fail_phase($sformatf("%s: %0d errors in the stream around the stop", phase_name, errors - errors_before));
  endtask

  // Stop lengths in core cycles, each past the 32-cycle clock monitor
  localparam int WRAP_STOPS [3] = '{42, 45, 50};

  task automatic run_wrap_stop();
    rx_valid_pm = 0;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    rx_valid_pm = 1000;
    core_cycles(3000);
    for (int target = 126; target <= 129; target++)
      foreach (WRAP_STOPS[k]) begin
        wrap_stop_case(target, WRAP_STOPS[k], 1'b0);
        wrap_stop_case(target, WRAP_STOPS[k], 1'b1);
      end
    finish_run(0, 1'b0);
  endtask

  // CNT_FRAMES read while rst_core_n falls, swept over the core edges
  // around the one that takes the copy
  localparam int SNAP_FALLS  = 16;
  localparam int SNAP_ROUNDS = 4;

  // Register block reset in the first clk_fab cycles of a FILL write,
  // counted from its address phase
  localparam int CFG_FALLS  = 3;
  localparam int CFG_ROUNDS = 8;

  task automatic run_snap_reset();
    logic [31:0] data;
    bit err;
    int waits, okay_reads, error_reads, expected, lf_before;
    start_up(1'b1);
    grant_mode = G_RANDOM;
    grant_ppm  = 722000;
    core_cycles(2000);

    // Frames counted with grants in every cycle, then grants stopped so
    // that the counter stands still through the read
    phase("CNT_FRAMES read with rst_core_n falling in its wait states");
    okay_reads = 0;
    error_reads = 0;
    for (int k = 0; k < SNAP_FALLS * SNAP_ROUNDS; k++) begin
      int delay;
      delay = k % SNAP_FALLS;
      allow_loss(4000.0);
      grant_mode = G_ALWAYS;
      core_cycles(20 + k / SNAP_FALLS);
      grant_mode = G_OFF;
      core_cycles(4);
      expected = sof_seen;
      @(negedge clk_fab);
      fork
        ahb_xfer(1'b0, A_FRAMES, 32'h0, 3'd2, data, err, waits);
        begin
          @(posedge clk_fab);
          repeat (delay) @(posedge clk_core);
          core_reset_req = 1'b1;
        end
      join
      if (err) begin
        error_reads++;
      end else begin
        okay_reads++;
        if (data != expected)
          fail_phase($sformatf("%s: read ended OKAY with %0d, the counter held %0d (rst_core_n fell %0d core cycles after the address phase)",
                         phase_name, data, expected, delay));
      end
      core_cycles(16);
      core_reset_req = 1'b0;
      core_cycles(40);
    end
    $display("%0.1f ns: %s: %0d reads ended OKAY, %0d ERROR", $realtime, phase_name, okay_reads, error_reads);
    if (okay_reads == 0 || error_reads == 0)
      fail_phase($sformatf("%s: the sweep did not cross the copy edge (%0d OKAY, %0d ERROR)",
                     phase_name, okay_reads, error_reads));

    // A configuration left half sent by a register block reset must not
    // reach the core. The write keeps ENABLE at 1, so a core that stops
    // reading before the reset ends has applied words nobody wrote.
    phase("Register block reset just after a FILL write launched");
    grant_mode = G_RANDOM;
    core_cycles(100);
    reg_write(A_CONTROL, 32'h1);
    wait_progress(200, 3000, "after the core resets");
    for (int k = 0; k < CFG_FALLS * CFG_ROUNDS; k++) begin
      int offset;
      offset = k % CFG_FALLS;
      core_cycles(300 + k / CFG_FALLS);
      lf_before = lf_seen;
      @(negedge clk_fab);
      fork
        begin
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr  = A_FILL;
          ahb_hwrite = 1'b1;
          ahb_hsize  = 3'd2;
          @(posedge clk_fab);
          @(negedge clk_fab);
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = k % 2 ? 32'h2010 : 32'h2814;
        end
        begin
          repeat (offset) @(negedge clk_fab);
          rst_fab_n = 1'b0;
        end
      join
      repeat (60) @(negedge clk_fab);
      if (lf_seen != lf_before)
        fail_phase($sformatf("%s: %0d local fault blocks sent while the register block was in reset, rst_fab_n having fallen %0d clk_fab cycles after the FILL write's address phase",
                       phase_name, lf_seen - lf_before, offset));
      rst_fab_n = 1'b1;
      allow_loss(6000.0);
      repeat (4) @(negedge clk_fab);
      reg_write(A_CONTROL, 32'h1);
      wait_progress(200, 3000, "after the register block reset");
    end
    finish_run(0, 1'b0);
  endtask

  // Two stops in one pause of grants. The first, ENABLE cleared and set or
  // a core reset, leaves A2 to T1 held by the stall with a local fault word,
  // so that rd_active rises with no grant and the stall's moves read the
  // client's first two words into R0 and R1 while A1 decides nothing. The
  // second, an alignment loss or a client reset, comes before the grants
  // return. The client is kept silent from the first stop until STATUS shows
  // rd_active and then opens a packet, so that the two words read are known
  // and end inside it.
  localparam int FIRST_ENABLE     = 0;
  localparam int FIRST_CORE_RESET = 1;
  localparam int STALL_READ_WORDS = 2;
  localparam int OPEN_PKT_BYTES   = 1518;

  // From the end of a core reset to the first STATUS read, past the cycles
  // in which the register block still sees the core in reset
  localparam int CORE_BACK_CYCLES = 30;

  task automatic stop_in_stall_case(input int first, input int cause, input int first_delay,
                                    input int stop_delay, input int return_delay);
    logic [31:0] s;
    int unsigned base, reads_end;
    longint stop_at;
    int n;
    bit rose, opened;
    string stop, name, after, place;

    stop = cause == CUT_ALIGN ? "a one-cycle rx_align loss" : "a client reset";
    if (first == FIRST_ENABLE)
      name = $sformatf("ENABLE cleared, grants withheld 60 cycles later, ENABLE set %0d cycles after that, %s %0d cycles after the client's return, grants back %0d cycles later",
                       first_delay, stop, stop_delay, return_delay);
    else
      name = $sformatf("Core reset %0d cycles into a pause of grants, %s %0d cycles after the client's return, grants back %0d cycles later",
                       first_delay, stop, stop_delay, return_delay);
    phase(name);
    core_cycles(1000);
    allow_loss(8000.0);

    // First stop with grants withheld, the client silent from its end
    if (first == FIRST_ENABLE) begin
      set_floor();
      reg_write(A_CONTROL, 32'h0);
      core_cycles(60);
      grant_mode = G_OFF;
      core_cycles(first_delay);
      rx_valid_pm = 0;
      reg_write(A_CONTROL, 32'h1);
    end else begin
      grant_mode = G_OFF;
      core_cycles(first_delay);
      rx_valid_pm = 0;
      @(negedge clk_core);
      core_reset_req = 1'b1;
      core_cycles(16);
      core_reset_req = 1'b0;
      core_cycles(CORE_BACK_CYCLES);
    end

    // rd_active inside the stall
    poll_active(s, n);
    rose = s[0];
    $display("%0.1f ns: %s: STATUS %h with grants withheld, %0d reads", $realtime, phase_name, s, n);

    // Client back, opening a packet. Its words reach the buffer once the
    // client side sees rd_active, within three clk_rx edges.
    repeat (4) @(negedge clk_rx);
    base         = cand_count;
    reads_end    = base + 8 * STALL_READ_WORDS;
    watch_client = client_now;
    watch_from   = base;
    watch_blocks = 0;
    watching     = 1'b1;
    in_pkt       = 1'b0;
    data_left    = 0;
    idles_left   = 0;
    pkt_min      = OPEN_PKT_BYTES;
    rx_valid_pm  = 1000;
    wait (cand_count > base);
    pkt_min      = 64;

    // Second stop, its new client opening with a marked gap that lasts
    // until the grants return
    core_cycles(stop_delay);
    case (cause)
      CUT_ALIGN: begin
        @(posedge clk_rx);
        rx_align_drv = 1'b0;
        open_gap(GAP_WORDS + OUTAGE_CYCLES);
        @(posedge clk_rx);
        rx_align_drv = 1'b1;
      end
      default: begin
        @(negedge clk_rx);
        rx_reset_req = 1'b1;
        open_gap(GAP_WORDS + OUTAGE_CYCLES);
        repeat (16) @(negedge clk_rx);
        rx_reset_req = 1'b0;
      end
    endcase
    stop_at = core_cycle;

    // rd_active before the grants return, for information
    core_cycles(return_delay / 2);
    reg_read(A_STATUS, s);
    $display("%0.1f ns: %s: STATUS %h with grants withheld after %s", $realtime, phase_name, s, stop);
    while (core_cycle < stop_at + return_delay)
      @(negedge clk_core);

    // Grants back, the marked gap cut to its usual length
    allow_loss(6000.0);
    if (gap_marks > GAP_WORDS)
      gap_marks = GAP_WORDS;
    grant_credit = 0.0;
    grant_mode   = G_RATE;
    wait_gap(name);
    wait_progress(200, 3000, name);
    watching = 1'b0;

    // The scenario: the client's first two words, ending inside a packet,
    // decoded right after a local fault word and alone of that client
    opened = is_start(cand_blk[base % RING]);
    for (int unsigned i = base + 1; i < reads_end; i++)
      if (is_term(cand_blk[i % RING]))
        opened = 1'b0;
    after = watch_after_lf ? "right after" : "not right after";
    place = change_in_pkt ? "inside" : "outside";
    $display("%0.1f ns: %s: client blocks %0d to %0d sent from the return, %0d blocks of them decoded up to block %0d, the first %s a local fault block; next client from block %0d, %0d local fault blocks after block %0d, %s a packet",
             $realtime, phase_name, base, reads_end - 1, watch_blocks, watch_last, after,
             change_to, change_lf, change_from, place);
    if (!rose)
      fail_phase($sformatf("%s: scenario not met: STATUS rd_active stays 0 with grants withheld after the first stop (STATUS %h)",
                           phase_name, s));
    else if (!opened)
      fail_phase($sformatf("%s: scenario not met: client blocks %0d to %0d do not end inside a packet",
                           phase_name, base, reads_end - 1));
    else if (watch_blocks != 8 * STALL_READ_WORDS || watch_last != reads_end - 1)
      fail_phase($sformatf("%s: scenario not met: %0d blocks of the client read in the stall decoded, up to client block %0d, expected its first %0d words, blocks %0d to %0d",
                           phase_name, watch_blocks, watch_last, STALL_READ_WORDS, base, reads_end - 1));
    else if (!watch_after_lf)
      fail_phase($sformatf("%s: scenario not met: client block %0d, the first read in the stall, does not follow a local fault block",
                           phase_name, base));

    // The rule: a local fault word between the two clients, and the next
    // client's first block outside a packet
    if (change_client != gap_client)
      fail_phase($sformatf("%s: no block of the client after %s decoded (last change from client block %0d to %0d)",
                           phase_name, stop, change_from, change_to));
    else if (change_lf < 8 || change_in_pkt)
      fail_phase($sformatf("%s: %0d local fault blocks between client block %0d, the last before %s, and client block %0d, the first after it, decoded %s a packet",
                           phase_name, change_lf, change_from, stop, change_to, place));
  endtask

  task automatic run_stop_in_stall();
    start_up(1'b1);
    grant_mode   = G_RATE;
    grant_rate   = 0.722;
    grant_credit = 0.0;
    core_cycles(2000);

    //                 first stop        second     first  stop  return
    stop_in_stall_case(FIRST_ENABLE,     CUT_ALIGN,    20,  100,  300);
    stop_in_stall_case(FIRST_ENABLE,     CUT_ALIGN,    80,  300,  100);
    stop_in_stall_case(FIRST_CORE_RESET, CUT_ALIGN,    60,  100,  100);
    stop_in_stall_case(FIRST_CORE_RESET, CUT_ALIGN,   200,  300,  300);
    stop_in_stall_case(FIRST_ENABLE,     CUT_RESET,    50,  200,  200);
    stop_in_stall_case(FIRST_CORE_RESET, CUT_RESET,   120,  150,  250);
    core_cycles(1000);
    finish_run(-1, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real period, limit_ns;
    int unsigned seed;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 20251;
    void'($urandom(seed));
    limit_ns = test_name inside {"xcode", "drain", "fill_max", "wrap_stop", "snap_reset"} ? 200000.0 : 60000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("run %s, clk_core %0.6f ns, seed %0d", test_name, core_period, seed);
`ifdef IMP_TB_ADJ_PER_WORD
    $display("ADJ_PER_WORD %0d", ADJ_PER_WORD);
`endif
    idles_left = 2400;
    case (test_name)
      "workload":   run_workload();
      "gaps":       run_gaps();
      "pause":      run_pause();
      "idle_only":  run_idle_only();
      "ppm":        run_ppm();
      "ramp":       run_ramp();
      "bad_blocks": run_bad_blocks();
      "reset_rx":   run_reset_rx();
      "reset_core": run_reset_core();
      "regs":       run_regs();
      "latency":    run_latency();
      "jumbo":      run_jumbo();
      "xcode":      run_xcode();
      "drain":      run_drain();
      "fill_max":   run_fill_max();
      "wrap_stop":  run_wrap_stop();
      "snap_reset": run_snap_reset();
      "grant_runs": run_grant_runs();
      "stop_in_stall": run_stop_in_stall();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("client changes in the output: %0d, each checked for a local fault word", client_changes);
    $display("summary: %0d words, %0d blocks decoded, %0d client blocks matched (%0d not idle), %0d inserted, %0d deleted, %0d local fault, %0d jumps, %0d errors",
             words_out, blocks_out, matched_total, matched_nonidle, ins_seen, del_seen, lf_seen, jumps, errors);
    if (errors == 0 && matched_nonidle > 0)
      $display("BENCH PASS");
    else begin
      if (matched_nonidle == 0)
        $display("ERROR: no client block reached the output");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
