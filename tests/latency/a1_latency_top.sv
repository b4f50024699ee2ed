// ============================================================================
// a1_latency_top.sv : A1-to-output latency probe around the bench
// ============================================================================

`timescale 1ns/1ps

module a1_latency_top;

  imp_mapper_tb tb ();

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int QUEUE       = 4096;
  localparam int HISTORY     = 256;
  localparam int FRAME_WORDS = 239;
  localparam int UNIT_BITS   = 514;
  localparam int HALF_BITS   = 257;
  localparam int RATE_PPM    = 722000;
  localparam int RATE_LEAD   = 64;

  // Bounds in clk_core cycles: the bench's, unless a plusarg sets them
  int burst_bound = tb.A1_BURST_CYCLES;
  int rate_bound  = tb.A1_RATE_CYCLES;

  initial begin
    void'($value$plusargs("a1_burst_bound=%d", burst_bound));
    void'($value$plusargs("a1_rate_bound=%d", rate_bound));
  end

  // ==========================================================================
  // Stream bookkeeping
  // ==========================================================================

  // Decisions waiting for their last block at the output
  longint dec_first [QUEUE];
  int     dec_count [QUEUE];
  longint dec_cycle [QUEUE];
  int     dec_head = 0, dec_tail = 0;

  // Staging units: each T2 word's place among the appended words
  longint t2_unit [QUEUE];
  longint t2_words = 0;
  longint units    = 0;

  longint a1_blocks = 0;
  longint out_bits  = 0;
  longint out_words = 0;
  longint cycle     = 0;

  // Grant and grant mode at each edge
  bit grant_at  [HISTORY];
  bit rate_at   [HISTORY];

  // Figures
  int     burst_max = 0, rate_max = 0, grants_max = 0;
  longint burst_n = 0, rate_n = 0, rate_sum = 0, all_n = 0;
  int     violations = 0;

  always @(posedge tb.clk_core)
    cycle++;

  function automatic bit all_set(input bit hist [HISTORY], input longint from, input longint to);
    for (longint c = from; c <= to; c++)
      if (!hist[c % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int count_set(input bit hist [HISTORY], input longint from, input longint to);
    int n;
    n = 0;
    for (longint c = from; c <= to; c++)
      n += int'(hist[c % HISTORY]);
    return n;
  endfunction

  function automatic void violation(input string msg);
    violations++;
    tb.errors++;
    if (violations <= 10)
      $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  // Retire every decision whose last block has left
  function automatic void retire(input longint out_cycle);
    while (dec_head != dec_tail) begin
      longint last, word, end_bit;
      int     latency, slot;
      bit     burst, rate;
      slot = dec_head % QUEUE;
      last = dec_first[slot] + dec_count[slot] - 1;
      word = last / 8;
      if (word >= t2_words)
        return;
      end_bit = t2_unit[word % QUEUE] * UNIT_BITS + HALF_BITS * ((last % 8) / 4 + 1);
      if (out_bits < end_bit)
        return;
      latency = int'(out_cycle - dec_cycle[slot]);
      burst = all_set(grant_at, dec_cycle[slot], out_cycle - 2);
      rate  = all_set(rate_at, dec_cycle[slot] - RATE_LEAD, out_cycle);
      all_n++;
      if ((burst || rate) && count_set(grant_at, dec_cycle[slot], out_cycle - 2) > grants_max)
        grants_max = count_set(grant_at, dec_cycle[slot], out_cycle - 2);
      if (burst) begin
        burst_n++;
        if (latency > burst_max)
          burst_max = latency;
        if (latency > burst_bound)
          violation($sformatf("word decided at A1 on edge %0d left on edge %0d, %0d cycles with a grant in every cycle (bound %0d)",
                              dec_cycle[slot], out_cycle, latency, burst_bound));
      end else if (rate) begin
        rate_n++;
        rate_sum += latency;
        if (latency > rate_max)
          rate_max = latency;
        if (latency > rate_bound)
          violation($sformatf("word decided at A1 on edge %0d left on edge %0d, %0d cycles at the ODUflex grant rate (bound %0d)",
                              dec_cycle[slot], out_cycle, latency, rate_bound));
      end
      dec_head++;
    end
  endfunction

  // Sampled between edges: outputs of the last edge, decisions of the next
  always @(negedge tb.clk_core) begin
    longint position;
    grant_at[cycle % HISTORY] = tb.dut.u_packer.grant_q;
    rate_at[cycle % HISTORY]  = tb.grant_mode == tb.G_RANDOM && tb.grant_ppm == RATE_PPM;

    if (tb.dut.core_rst) begin
      dec_head  = 0;
      dec_tail  = 0;
      t2_words  = 0;
      units     = 0;
      a1_blocks = 0;
      out_bits  = 0;
      out_words = 0;
    end else begin
      // Word loaded into the output register on this cycle's edge
      if (tb.dut.odu_valid) begin
        position = out_words % FRAME_WORDS;
        out_bits += (position == 0 || position == 59 || position == 119 || position == 179) ? 384 : 512;
        out_words++;
        retire(cycle);
      end

      // A1 decision taken on the next edge: the adaptation gate passes it
      // and A2 does not hold (specification, section 6.2)
      if (tb.dut.u_clock_enables.en_adapt && !tb.dut.u_idle_adapt.hold_a2 &&
          tb.dut.u_idle_adapt.decide_valid &&
          tb.dut.u_idle_adapt.word_count != 0) begin
        if (dec_tail - dec_head >= QUEUE)
          violation("probe queue overflow");
        dec_first[dec_tail % QUEUE] = a1_blocks;
        dec_count[dec_tail % QUEUE] = int'(tb.dut.u_idle_adapt.word_count);
        dec_cycle[dec_tail % QUEUE] = cycle + 1;
        dec_tail++;
        a1_blocks += tb.dut.u_idle_adapt.word_count;
      end

      // Staging appends on the next edge: a fault word first, then T2
      if (tb.dut.u_clock_enables.en_pack) begin
        if (tb.dut.u_packer.underrun)
          units++;
        if (tb.dut.u_packer.write) begin
          t2_unit[t2_words % QUEUE] = units;
          t2_words++;
          units++;
        end
      end
    end
  end

  final begin
    $display("A1 to output: grant in every cycle max %0d cycles (%0d words, bound %0d); ODUflex grant rate max %0d cycles, mean %0.2f (%0d words, bound %0d); at most %0d grants from decision to output; %0d words in all",
             burst_max, burst_n, burst_bound, rate_max,
             rate_n > 0 ? real'(rate_sum) / real'(rate_n) : 0.0, rate_n, rate_bound, grants_max, all_n);
    if (burst_n == 0 || rate_n == 0)
      $display("A1 PROBE FAIL: no word measured %s", burst_n == 0 ? "with a grant in every cycle" : "at the ODUflex grant rate");
    else if (violations > 0)
      $display("A1 PROBE FAIL: %0d words over their bound", violations);
    else
      $display("A1 PROBE PASS");
  end

endmodule
