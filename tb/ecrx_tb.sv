// -----------------------------------------------------------------------------
// ecrx_tb.sv    Self-checking top-level testbench of ecrx_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ecrx_tb;

  import ecrx_tb_pkg::*;

  // ===========================================================================
  // Sizes and register map
  // ===========================================================================

  localparam int NP    = 6;
  localparam int NL    = 24;
  localparam int RING  = 64;
  localparam int WORDS = 239;
  localparam int MAXN  = 6;

  // Arrays of queues are sized to powers of two: the simulator loses a
  // queue's contents on push or pop through a variable index into an array
  // of any other size
  localparam int NLQ = 32;
  localparam int NPQ = 8;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h008;
  localparam logic [11:0] A_STATUS     = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS = 12'h010;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] A_SNAPSHOT   = 12'h018;
  localparam logic [11:0] A_COUNT      = 12'h100;

  localparam logic [31:0] ID_VALUE   = 32'h4543_5258;
  localparam logic [31:0] CTRL_RESET = 32'h0004_0000;
  localparam logic [31:0] CTRL_MASK  = 32'h0007_3F3F;
  localparam logic [31:0] IRQ_MASK   = 32'h3FFF_FFFF;

  // counter index k
  localparam int C_CODE   = 0;
  localparam int C_DISP   = 1;
  localparam int C_LOCK   = 2;
  localparam int C_HDR    = 3;
  localparam int C_SKEW   = 4;
  localparam int C_DROP   = 5;
  localparam int C_CORR   = 6;
  localparam int C_UNCORR = 7;

  // expected stream items
  localparam int K_DATA    = 0;
  localparam int K_LOST    = 1;
  localparam int K_HDR     = 2;
  localparam int K_LOSTOPT = 3;
  localparam int K_MARKS   = 4;

  // lane items
  localparam int IT_DATA  = 0;
  localparam int IT_CODE  = 1;
  localparam int IT_DISP  = 2;
  localparam int IT_RAW   = 3;
  localparam int IT_PHASE = 4;
  localparam int IT_SPACE = 5;
  localparam int IT_SLIP  = 6;
  localparam int RAW_RD   = 32'h0080_0000;
  localparam int MK_CW    = 32'h1000_0000;
  localparam int MK_PKT   = 32'h2000_0000;
  localparam int ID_PKT   = 32'h4000_0000;

  // staged symbol kinds
  localparam int S_NORMAL = 0;
  localparam int S_CODE   = 1;
  localparam int S_DISP   = 2;
  localparam int S_KSYM   = 3;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // The resets start high and fall at time 0, so that the falling edge clears
  // the reset synchronizers before the first clock edge, whatever state the
  // simulator starts the design in.
  logic        clk     = 1'b0;
  logic        rst_n   = 1'b1;
  logic        pclk    = 1'b0;
  logic        presetn = 1'b1;
  logic [79:0] phy_data  [NP];
  logic [3:0]  phy_valid [NP];
  logic [31:0] isp_data  [NP];
  logic        isp_valid [NP];
  logic        isp_sol   [NP];
  logic        isp_eol   [NP];
  logic        isp_err   [NP];
  logic        isp_drop  [NP];
  logic        isp_ready [NP];
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic [2:0]  apb_prot;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;
  logic [28:0] scan_out;

  ecrx_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .phy0_data  (phy_data[0]),
    .phy1_data  (phy_data[1]),
    .phy2_data  (phy_data[2]),
    .phy3_data  (phy_data[3]),
    .phy4_data  (phy_data[4]),
    .phy5_data  (phy_data[5]),
    .phy0_valid (phy_valid[0]),
    .phy1_valid (phy_valid[1]),
    .phy2_valid (phy_valid[2]),
    .phy3_valid (phy_valid[3]),
    .phy4_valid (phy_valid[4]),
    .phy5_valid (phy_valid[5]),
    .isp0_data  (isp_data[0]),
    .isp1_data  (isp_data[1]),
    .isp2_data  (isp_data[2]),
    .isp3_data  (isp_data[3]),
    .isp4_data  (isp_data[4]),
    .isp5_data  (isp_data[5]),
    .isp0_valid (isp_valid[0]),
    .isp1_valid (isp_valid[1]),
    .isp2_valid (isp_valid[2]),
    .isp3_valid (isp_valid[3]),
    .isp4_valid (isp_valid[4]),
    .isp5_valid (isp_valid[5]),
    .isp0_sol   (isp_sol[0]),
    .isp1_sol   (isp_sol[1]),
    .isp2_sol   (isp_sol[2]),
    .isp3_sol   (isp_sol[3]),
    .isp4_sol   (isp_sol[4]),
    .isp5_sol   (isp_sol[5]),
    .isp0_eol   (isp_eol[0]),
    .isp1_eol   (isp_eol[1]),
    .isp2_eol   (isp_eol[2]),
    .isp3_eol   (isp_eol[3]),
    .isp4_eol   (isp_eol[4]),
    .isp5_eol   (isp_eol[5]),
    .isp0_err   (isp_err[0]),
    .isp1_err   (isp_err[1]),
    .isp2_err   (isp_err[2]),
    .isp3_err   (isp_err[3]),
    .isp4_err   (isp_err[4]),
    .isp5_err   (isp_err[5]),
    .isp0_drop  (isp_drop[0]),
    .isp1_drop  (isp_drop[1]),
    .isp2_drop  (isp_drop[2]),
    .isp3_drop  (isp_drop[3]),
    .isp4_drop  (isp_drop[4]),
    .isp5_drop  (isp_drop[5]),
    .isp0_ready (isp_ready[0]),
    .isp1_ready (isp_ready[1]),
    .isp2_ready (isp_ready[2]),
    .isp3_ready (isp_ready[3]),
    .isp4_ready (isp_ready[4]),
    .isp5_ready (isp_ready[5]),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_prot   (apb_prot),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (29'd0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Partition alone
  // ===========================================================================

  // A second ecrx_port outside dut takes port 0's PHY lanes, and the bench
  // grants its codewords and sends its corrections itself. Its clock runs
  // only in the run that uses it, and its reset follows rst_n otherwise, so
  // that it stands still like a port of dut that is never enabled.
  logic        partition_clk     = 1'b0;
  logic        partition_on      = 1'b0;
  logic        partition_live    = 1'b0;
  logic        partition_rst_n   = 1'b1;
  logic        partition_rd_start = 1'b0;
  logic [1:0]  partition_rd_lane  = 2'd0;
  logic [1:0]  partition_rd_slot  = 2'd0;
  logic        partition_fix_valid = 1'b0;
  logic        partition_fix_last  = 1'b0;
  logic [1:0]  partition_fix_lane  = 2'd0;
  logic [1:0]  partition_fix_slot  = 2'd0;
  logic [5:0]  partition_fix_word  = 6'd0;
  logic [31:0] partition_fix_mask  = 32'd0;
  logic [31:0] partition_isp_data;
  logic        partition_isp_valid;
  logic        partition_isp_sol;
  logic        partition_isp_eol;
  logic        partition_isp_err;
  logic        partition_isp_drop;
  logic [3:0]  partition_cw_ready;
  logic [7:0]  partition_cw_slot;
  logic        partition_rd_valid;
  logic [31:0] partition_rd_data;
  logic [3:0]  partition_code_err;
  logic [3:0]  partition_disp_err;
  logic [3:0]  partition_lock_loss;
  logic        partition_hdr_err;
  logic        partition_skew_err;
  logic        partition_drop;
  logic [3:0]  partition_scan_out;

  ecrx_port u_partition (
    .clk               (partition_clk),
    .rst_n             (rst_n & partition_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (partition_scan_out),
    .phy_data          (phy_data[0]),
    .phy_valid         (phy_valid[0]),
    .isp_data          (partition_isp_data),
    .isp_valid         (partition_isp_valid),
    .isp_sol           (partition_isp_sol),
    .isp_eol           (partition_isp_eol),
    .isp_err           (partition_isp_err),
    .isp_drop          (partition_isp_drop),
    .isp_ready         (isp_ready[0]),
    .cw_ready          (partition_cw_ready),
    .cw_slot           (partition_cw_slot),
    .rd_start          (partition_rd_start),
    .rd_lane           (partition_rd_lane),
    .rd_slot           (partition_rd_slot),
    .rd_valid          (partition_rd_valid),
    .rd_data           (partition_rd_data),
    .fix_valid         (partition_fix_valid),
    .fix_last          (partition_fix_last),
    .fix_uncorrectable (1'b0),
    .fix_lane          (partition_fix_lane),
    .fix_slot          (partition_fix_slot),
    .fix_word          (partition_fix_word),
    .fix_mask          (partition_fix_mask),
    .evt_code_err      (partition_code_err),
    .evt_disp_err      (partition_disp_err),
    .evt_lock_loss     (partition_lock_loss),
    .evt_hdr_err       (partition_hdr_err),
    .evt_skew_err      (partition_skew_err),
    .evt_drop          (partition_drop),
    .cfg_enable        (1'b1),
    .cfg_err_limit     (3'd4)
  );

  // Its assertions start with its own run, once its reset has acted
  initial begin
    $assertoff(0, u_partition);
  end

  // The ISP checker sees the partition in place of port 0 once it is out of
  // reset
  logic [31:0] view_data  [NP];
  logic        view_valid [NP];
  logic        view_sol   [NP];
  logic        view_eol   [NP];
  logic        view_err   [NP];
  logic        view_drop  [NP];

  always_comb begin
    for (int p = 0; p < NP; p++) begin
      view_data[p]  = isp_data[p];
      view_valid[p] = isp_valid[p];
      view_sol[p]   = isp_sol[p];
      view_eol[p]   = isp_eol[p];
      view_err[p]   = isp_err[p];
      view_drop[p]  = isp_drop[p];
    end
    if (partition_live) begin
      view_data[0]  = partition_isp_data;
      view_valid[0] = partition_isp_valid;
      view_sol[0]   = partition_isp_sol;
      view_eol[0]   = partition_isp_eol;
      view_err[0]   = partition_isp_err;
      view_drop[0]  = partition_isp_drop;
    end
  end

  // The design's own assertions start once the first reset has been
  // released. The gate-level runs start every flop at random, and the
  // partitions' assertions, guarded only by their registered reset, would
  // judge that state at the first clock edges.
  initial begin
    $assertoff(0, dut);
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    $asserton(0, dut);
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk edge k (k from 0) is at (CLK_LO + k * period) ps, pclk rising edge n
  // at (PCLK_FIRST + 10000 n) ps. Edges are placed on whole picoseconds so
  // that the bench can convert between the two domains exactly.
  localparam int PCLK_FIRST = 8217;

  real    period_ns;
  int     period_ps;
  int     clk_lo_ps;
  int     clk_hi_ps;
  longint cyc;

  // Every delay is a constant, because a computed delay turns on the
  // simulator's zero-delay scheduling, which costs a third of the run time.
  // The 965 ps period has its own two delays; any other period is built
  // from power-of-two steps, which is slower.
  task automatic delay_ps(input int ps);
    if (ps[15]) #32.768;
    if (ps[14]) #16.384;
    if (ps[13]) #8.192;
    if (ps[12]) #4.096;
    if (ps[11]) #2.048;
    if (ps[10]) #1.024;
    if (ps[9]) #0.512;
    if (ps[8]) #0.256;
    if (ps[7]) #0.128;
    if (ps[6]) #0.064;
    if (ps[5]) #0.032;
    if (ps[4]) #0.016;
    if (ps[3]) #0.008;
    if (ps[2]) #0.004;
    if (ps[1]) #0.002;
    if (ps[0]) #0.001;
  endtask

  initial begin
    clk       = 1'b0;
    period_ns = 0.9645;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    clk_lo_ps = period_ps / 2;
    clk_hi_ps = period_ps - clk_lo_ps;
    if (clk_lo_ps == 482 && clk_hi_ps == 483) begin
      forever begin
        #0.482;
        clk = 1'b1;
        partition_clk = partition_on;
        #0.483;
        clk = 1'b0;
        partition_clk = 1'b0;
      end
    end
    forever begin
      delay_ps(clk_lo_ps);
      clk = 1'b1;
      partition_clk = partition_on;
      delay_ps(clk_hi_ps);
      clk = 1'b0;
      partition_clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #((PCLK_FIRST - 5000) * 0.001);
    forever begin
      #5.0;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  function automatic real edge_time(longint k);
    return (real'(clk_lo_ps) + real'(k) * real'(period_ps)) * 0.001;
  endfunction

  // first clk edge strictly after time t
  function automatic longint edge_after(real t);
    real x;
    x = t * 1000.0 - real'(clk_lo_ps);
    if (x < 0.0) begin
      return 0;
    end
    return longint'($floor(x / real'(period_ps))) + 1;
  endfunction

  function automatic real pclk_time(longint n);
    return (real'(PCLK_FIRST) + real'(n) * 10000.0) * 0.001;
  endfunction

  function automatic longint pclk_after(real t);
    real x;
    x = t * 1000.0 - real'(PCLK_FIRST);
    if (x < 0.0) begin
      return 0;
    end
    return longint'($floor(x / 10000.0)) + 1;
  endfunction

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint k);
    while (cyc < k) begin
      @(negedge clk);
    end
  endtask

  // ===========================================================================
  // Random numbers, run options and reporting
  // ===========================================================================

  int unsigned rng;
  int unsigned rng_ready;
  string       test_name;
  int          test_case;
  int          fault;
  int          fail_count;
  longint      watchdog;
  bit          verbose;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd(int n);
    return int'(next_random() % n);
  endfunction

  function automatic int unsigned next_ready_random();
    rng_ready = rng_ready ^ (rng_ready << 13);
    rng_ready = rng_ready ^ (rng_ready >> 17);
    rng_ready = rng_ready ^ (rng_ready << 5);
    return rng_ready;
  endfunction

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= 60) begin
      $display("BENCH FAIL at cycle %0d: %s", cyc, msg);
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  task automatic bench_end();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures in %s", fail_count, test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cyc == watchdog) begin
      fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog));
      bench_end();
    end
  end

  // ===========================================================================
  // Reed-Solomon code
  // ===========================================================================

  logic [7:0] alpha_pow [255];
  logic [7:0] gen_poly  [17];

  function automatic void rs_init();
    logic [7:0] a;
    logic [7:0] next_poly [17];
    a = 8'h01;
    for (int i = 0; i < 255; i++) begin
      alpha_pow[i] = a;
      a = gf_mul(a, 8'h02);
    end
    for (int i = 0; i < 17; i++) begin
      gen_poly[i] = 8'h00;
    end
    gen_poly[0] = 8'h01;

    // g(x) = (x + alpha^0) ... (x + alpha^15), gen_poly[i] holds x^i
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 17; i++) begin
        next_poly[i] = gf_mul(gen_poly[i], alpha_pow[r]);
        if (i > 0) begin
          next_poly[i] = next_poly[i] ^ gen_poly[i - 1];
        end
      end
      for (int i = 0; i < 17; i++) begin
        gen_poly[i] = next_poly[i];
      end
    end
  endfunction

  // ===========================================================================
  // Vector files
  // ===========================================================================

  logic [8:0]  rs_mem  [16384];
  logic [11:0] enc_mem [1024];
  bit          rs_cases_ok;

  function automatic logic [7:0] case_byte(int c, int i);
    return rs_mem[c * 512 + i][7:0];
  endfunction

  // ===========================================================================
  // Lane transmitters
  // ===========================================================================

  int          txq        [NLQ][$];
  int          mkq        [NLQ][$];
  longint      mk_pos     [NLQ][$];
  int          mk_id      [NLQ][$];
  logic        lane_rd    [NL];
  logic [63:0] lane_buf   [NL];
  int          lane_bits  [NL];
  longint      bits_in    [NL];
  longint      bits_out   [NL];
  int          lane_cd    [NL];
  int          lane_mode  [NL];
  int          lane_drift [NL];
  int          lane_adj   [NL];
  bit          lane_on    [NL];
  logic [79:0] phy_next   [NP];
  logic [3:0]  vld_next   [NP];

  function automatic int sym_item(logic [7:0] value, bit k);
    return int'(value) | (k ? 32'h100 : 0) | (IT_DATA << 9);
  endfunction

  function automatic int kind_of(int item);
    return (item >> 9) & 7;
  endfunction

  function automatic void lane_append(int ln);
    int          item;
    int          kind;
    int          slip;
    logic [10:0] enc;
    logic [9:0]  code;

    while (txq[ln].size() > 0 && kind_of(txq[ln][0]) >= IT_PHASE) begin
      item = txq[ln].pop_front();
      case (kind_of(item))
        IT_PHASE: begin
          lane_adj[ln] = lane_adj[ln] + int'($signed(item[27:12]));
        end
        IT_SLIP: begin
          slip = (item >> 12) & 31;
          lane_buf[ln]  = lane_buf[ln] | ((64'h5555_5555 & ((64'd1 << slip) - 64'd1)) << lane_bits[ln]);
          lane_bits[ln] = lane_bits[ln] + slip;
          bits_in[ln]   = bits_in[ln] + longint'(slip);
        end
        default: begin
          lane_mode[ln]  = (item >> 12) & 3;
          lane_drift[ln] = 0;
        end
      endcase
    end

    if (txq[ln].size() == 0) begin
      item = sym_item(K_COMMA, 1'b1);
    end else begin
      item = txq[ln].pop_front();
    end

    kind = kind_of(item);
    code = 10'h000;
    case (kind)
      IT_DATA: begin
        enc = enc_8b10b(item[7:0], item[8], lane_rd[ln]);
        code = enc[9:0];
        lane_rd[ln] = enc[10];
      end
      IT_CODE: begin
        code = invalid_group(lane_rd[ln]);
      end
      IT_DISP: begin
        enc = enc_8b10b(item[7:0], item[8], !lane_rd[ln]);
        code = enc[9:0];
        lane_rd[ln] = enc[10];
      end
      default: begin
        code = item[21:12];
        if ((item & RAW_RD) != 0) begin
          lane_rd[ln] = item[22];
        end
      end
    endcase

    lane_buf[ln]  = lane_buf[ln] | ({54'd0, code} << lane_bits[ln]);
    lane_bits[ln] = lane_bits[ln] + 10;
    bits_in[ln]   = bits_in[ln] + 10;
    if ((item & (MK_CW | MK_PKT)) != 0) begin
      mk_pos[ln].push_back(bits_in[ln]);
      mk_id[ln].push_back(mkq[ln].pop_front());
    end
  endfunction

  function automatic int lane_spacing(int ln);
    int s;
    if (lane_adj[ln] > 0) begin
      lane_adj[ln]--;
      return 19;
    end
    if (lane_adj[ln] < 0) begin
      lane_adj[ln]++;
      return 17;
    end
    case (lane_mode[ln])
      1: return 17;
      2: return 19;
      3: begin
        s = 17 + rnd(3);
        if (lane_drift[ln] + s - 18 > 2 || lane_drift[ln] + s - 18 < -2) begin
          s = 18;
        end
        lane_drift[ln] = lane_drift[ln] + s - 18;
        return s;
      end
      default: return 18;
    endcase
  endfunction

  // Words go out on the edge after the one that produced them, as a PHY would
  always @(posedge clk) begin
    for (int p = 0; p < NP; p++) begin
      phy_next[p] = phy_data[p];
      vld_next[p] = 4'h0;
    end
    for (int ln = 0; ln < NL; ln++) begin
      if (lane_on[ln]) begin
        if (lane_cd[ln] > 0) begin
          lane_cd[ln]--;
        end else begin
          while (lane_bits[ln] < 20) begin
            lane_append(ln);
          end
          phy_next[ln >> 2][20 * (ln & 3) +: 20] = lane_buf[ln][19:0];
          vld_next[ln >> 2][ln & 3] = 1'b1;
          lane_buf[ln]  = lane_buf[ln] >> 20;
          lane_bits[ln] = lane_bits[ln] - 20;
          bits_out[ln]  = bits_out[ln] + 20;
          while (mk_pos[ln].size() > 0 && bits_out[ln] >= mk_pos[ln][0]) begin
            mark_hit(ln, mk_id[ln].pop_front(), cyc);
            void'(mk_pos[ln].pop_front());
          end
          lane_cd[ln] = lane_spacing(ln) - 1;
        end
      end
    end
    for (int p = 0; p < NP; p++) begin
      phy_data[p]  <= phy_next[p];
      phy_valid[p] <= vld_next[p];
    end
  end

  // Starts lane ln mid-way through a comma, skipping the first offset bits
  function automatic void lane_start(int ln, int offset, int phase);
    txq[ln].delete();
    mkq[ln].delete();
    mk_pos[ln].delete();
    mk_id[ln].delete();
    lane_rd[ln]    = 1'b0;
    lane_buf[ln]   = 64'd0;
    lane_bits[ln]  = 0;
    bits_in[ln]    = 0;
    bits_out[ln]   = 0;
    lane_mode[ln]  = 0;
    lane_drift[ln] = 0;
    lane_adj[ln]   = 0;
    lane_append(ln);
    lane_append(ln);
    lane_buf[ln]  = lane_buf[ln] >> offset;
    lane_bits[ln] = lane_bits[ln] - offset;
    bits_out[ln]  = offset;
    lane_cd[ln]   = phase;
    lane_on[ln]   = 1'b1;
  endfunction

  // Stream position, in bits, at which the next queued item will start
  function automatic longint tail_bits(int ln);
    longint n;
    n = bits_in[ln];
    foreach (txq[ln][i]) begin
      if (kind_of(txq[ln][i]) < IT_PHASE) begin
        n = n + 10;
      end else if (kind_of(txq[ln][i]) == IT_SLIP) begin
        n = n + longint'((txq[ln][i] >> 12) & 31);
      end
    end
    return n;
  endfunction

  function automatic int queued_symbols(int ln);
    int n;
    n = 0;
    foreach (txq[ln][i]) begin
      if (kind_of(txq[ln][i]) < IT_PHASE) begin
        n++;
      end
    end
    return n;
  endfunction

  // Edge at which the word holding the last bit of a future symbol goes out,
  // for a lane at the fixed spacing of 18. ahead counts symbols still to be
  // queued before it, the symbol itself included.
  function automatic longint predict_edge(int ln, int ahead, int shift);
    longint last_bit;
    longint words;
    last_bit = bits_in[ln] + 10 * longint'(queued_symbols(ln) + ahead);
    words = (last_bit - bits_out[ln] + 19) / 20;
    return cyc + longint'(lane_cd[ln]) + 18 * (words - 1) + longint'(lane_adj[ln] + shift);
  endfunction

  function automatic bit lanes_idle(int p);
    for (int l = 0; l < 4; l++) begin
      if (queued_symbols(4 * p + l) > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Expected streams
  // ===========================================================================

  int          gid_next [NP];
  int          pid_next [NP];
  int          expq     [NPQ][$];
  int          g_kind   [NP][RING];
  bit          g_sol    [NP][RING];
  bit          g_eol    [NP][RING];
  bit          g_err    [NP][RING];
  bit          g_may    [NP][RING];
  int          g_ncorr  [NP][RING];
  int          g_nunc   [NP][RING];
  int          g_pkt    [NP][RING];
  int          g_fate   [NP][RING];
  longint      g_arr    [NP][RING];
  int          g_arr_n  [NP][RING];
  longint      g_first  [NP][RING];
  longint      g_last   [NP][RING];
  logic [31:0] g_word   [NP][RING][WORDS];
  longint      pkt_t    [NP][RING];
  int          pkt_n    [NP][RING];

  function automatic void mark_hit(int ln, int id, longint t);
    int p;
    int r;
    p = ln >> 2;
    r = (id & 32'hFFFF) & (RING - 1);
    if ((id & ID_PKT) != 0) begin
      if (t > pkt_t[p][r]) begin
        pkt_t[p][r] = t;
      end
      pkt_n[p][r]++;
    end else begin
      if (t > g_arr[p][r]) begin
        g_arr[p][r] = t;
      end
      g_arr_n[p][r]++;
    end
  endfunction

  // DESKEW of a packet on its last lane, far in the future until then
  function automatic longint pkt_time(int p, int pk);
    int r;
    r = pk & (RING - 1);
    if (pkt_n[p][r] < 4) begin
      return 64'd1 << 60;
    end
    return pkt_t[p][r];
  endfunction

  function automatic int new_group(int p, int kind, int pk);
    int g;
    int r;
    g = gid_next[p];
    gid_next[p]++;
    r = g & (RING - 1);
    g_kind[p][r]  = kind;
    g_sol[p][r]   = 1'b0;
    g_eol[p][r]   = 1'b0;
    g_err[p][r]   = 1'b0;
    g_may[p][r]   = 1'b0;
    g_ncorr[p][r] = 0;
    g_nunc[p][r]  = 0;
    g_pkt[p][r]   = pk;
    g_fate[p][r]  = 0;
    g_arr[p][r]   = -1;
    g_arr_n[p][r] = 0;
    g_first[p][r] = -1;
    g_last[p][r]  = -1;
    expq[p].push_back(g);
    if (expq[p].size() > RING - 8) begin
      fail($sformatf("bench: port %0d has too many expected groups outstanding", p));
    end
    return g;
  endfunction

  // ===========================================================================
  // Expected counters and interrupt bits
  // ===========================================================================

  int exp_lo [NP][8];
  int exp_hi [NP][8];
  int irq_lo [NP][5];
  int irq_hi [NP][5];

  function automatic int irq_class(int k);
    case (k)
      C_UNCORR: return 0;
      C_DROP:   return 1;
      C_LOCK:   return 2;
      C_HDR:    return 3;
      C_SKEW:   return 4;
      default:  return -1;
    endcase
  endfunction

  function automatic void exp_add(int p, int k, int lo, int hi);
    int c;
    exp_lo[p][k] = exp_lo[p][k] + lo;
    exp_hi[p][k] = exp_hi[p][k] + hi;
    c = irq_class(k);
    if (c >= 0) begin
      irq_lo[p][c] = irq_lo[p][c] + lo;
      irq_hi[p][c] = irq_hi[p][c] + hi;
    end
  endfunction

  function automatic void exp_clear_counts();
    for (int p = 0; p < NP; p++) begin
      for (int k = 0; k < 8; k++) begin
        exp_lo[p][k] = 0;
        exp_hi[p][k] = 0;
      end
    end
  endfunction

  function automatic void exp_clear_irq();
    for (int p = 0; p < NP; p++) begin
      for (int c = 0; c < 5; c++) begin
        irq_lo[p][c] = 0;
        irq_hi[p][c] = 0;
      end
    end
  endfunction

  // ===========================================================================
  // ISP streams: ready and checking
  // ===========================================================================

  int          rdy_mode   [NP];
  int          rdy_pct    [NP];
  longint      rdy_at     [NP];
  bit          chk_on;
  bit          chk_ignore [NP];
  int          chk_idx    [NP];
  bit          hold_v     [NP];
  logic [35:0] hold_w     [NP];
  int          rs_mode    [NP];
  longint      rs_start   [NP];
  longint      rs_release [NP];
  bit          quiet      [NP];
  int          words_seen [NP];
  int          msg_count  [NP];
  longint      last_xfer  [NP];

  always @(posedge clk) begin
    for (int p = 0; p < NP; p++) begin
      case (rdy_mode[p])
        1:       isp_ready[p] <= (next_ready_random() % 100) < rdy_pct[p];
        2:       isp_ready[p] <= cyc + 1 >= rdy_at[p];
        default: isp_ready[p] <= 1'b1;
      endcase
    end
  end

  function automatic void port_fail(int p, string msg);
    msg_count[p]++;
    if (msg_count[p] <= 8) begin
      fail($sformatf("port %0d: %s", p, msg));
    end else begin
      fail_count++;
    end
  endfunction

  function automatic bit head_continues(int p, logic [31:0] d, bit sol, bit eol, bit err, bit drop);
    int g;
    int r;
    int i;
    if (expq[p].size() == 0 || drop) begin
      return 1'b0;
    end
    g = expq[p][0];
    r = g & (RING - 1);
    i = chk_idx[p];
    if (g_kind[p][r] != K_DATA) begin
      return 1'b0;
    end
    return d == g_word[p][r][i] && sol == (g_sol[p][r] && i == 0) &&
           eol == (g_eol[p][r] && i == WORDS - 1) && err == g_err[p][r];
  endfunction

  // First word after a port reset must open a line that started after it
  function automatic bit resync(int p, logic [31:0] d, bit sol, bit eol, bit err, bit drop);
    int g;
    int r;
    if (drop) begin
      port_fail(p, "drop word after the port reset");
      return 1'b0;
    end
    if (!sol) begin
      port_fail(p, $sformatf("first word after the port reset is not a line start (data %08h)", d));
      return 1'b0;
    end
    while (expq[p].size() > 0) begin
      g = expq[p][0];
      r = g & (RING - 1);
      if (g_kind[p][r] == K_DATA && g_sol[p][r] && g_word[p][r][0] == d &&
          err == g_err[p][r] && pkt_time(p, g_pkt[p][r]) > rs_start[p]) begin
        break;
      end
      if (rs_release[p] >= 0 && pkt_time(p, g_pkt[p][r]) < (64'd1 << 59) &&
          pkt_time(p, g_pkt[p][r]) > rs_release[p] + 100) begin
        port_fail(p, $sformatf("group %0d of a line sent after the reset release is missing", g));
      end
      exp_hi[p][C_CORR]   = exp_hi[p][C_CORR] + g_ncorr[p][r];
      exp_hi[p][C_UNCORR] = exp_hi[p][C_UNCORR] + g_nunc[p][r];
      irq_hi[p][0]        = irq_hi[p][0] + g_nunc[p][r];
      g_fate[p][r] = 3;
      void'(expq[p].pop_front());
    end
    if (expq[p].size() == 0) begin
      port_fail(p, $sformatf("word %08h after the port reset matches no line sent after it", d));
      return 1'b0;
    end
    chk_idx[p] = 0;
    rs_mode[p] = 0;
    return 1'b1;
  endfunction

  function automatic void take_drop(int p, logic [31:0] d, bit sol, bit eol, bit err);
    int  g;
    int  r;
    int  count;
    int  taken;
    int  items;
    bit  s;
    bit  e;
    count = int'(d[15:0]);
    taken = 0;
    items = 0;
    s = 1'b0;
    e = 1'b0;
    if (d[31:16] != 16'h0 || err) begin
      port_fail(p, $sformatf("drop word %08h with err %0b: upper half and err must be 0", d, err));
    end
    if (chk_idx[p] != 0) begin
      port_fail(p, $sformatf("drop word inside a group, after word %0d", chk_idx[p]));
      chk_idx[p] = 0;
      void'(expq[p].pop_front());
    end

    while (taken < count && expq[p].size() > 0) begin
      g = expq[p][0];
      r = g & (RING - 1);
      if (g_kind[p][r] == K_DATA && !g_may[p][r]) begin
        break;
      end
      if (g_kind[p][r] == K_HDR) begin
        s = 1'b1;
        e = 1'b1;
      end else begin
        s = s | g_sol[p][r];
        e = e | g_eol[p][r];
        taken++;
        if (g_kind[p][r] == K_DATA) begin
          exp_add(p, C_DROP, 1, 1);
        end
      end
      g_fate[p][r] = 2;
      items++;
      void'(expq[p].pop_front());
    end

    // Uncounted losses and header losses that have already happened
    while (expq[p].size() > 0) begin
      g = expq[p][0];
      r = g & (RING - 1);
      if (g_kind[p][r] == K_LOSTOPT || (g_kind[p][r] == K_MARKS && items == 0) ||
          (g_kind[p][r] == K_HDR && pkt_time(p, g_pkt[p][r]) + 8 < cyc)) begin
        s = s | g_sol[p][r] | (g_kind[p][r] == K_HDR) | (g_kind[p][r] == K_MARKS);
        e = e | g_eol[p][r] | (g_kind[p][r] == K_HDR) | (g_kind[p][r] == K_MARKS);
        g_fate[p][r] = 2;
        items++;
        void'(expq[p].pop_front());
      end else begin
        break;
      end
    end

    if (taken < count) begin
      port_fail(p, $sformatf("drop word counts %0d groups, only %0d were lost", count, taken));
    end else if (items == 0) begin
      port_fail(p, "drop word where no loss is due");
    end else if (s != sol || e != eol) begin
      port_fail(p, $sformatf("drop word of %0d groups has sol %0b eol %0b, expected %0b %0b", count, sol, eol, s, e));
    end
    if (verbose) begin
      note($sformatf("port %0d drop word: %0d groups, sol %0b eol %0b", p, count, sol, eol));
    end
  endfunction

  function automatic void take_word(int p, logic [31:0] d, bit sol, bit eol, bit err);
    int          g;
    int          r;
    int          i;
    logic [31:0] w;
    if (expq[p].size() == 0) begin
      port_fail(p, $sformatf("unexpected word %08h", d));
      return;
    end
    g = expq[p][0];
    r = g & (RING - 1);
    if (g_kind[p][r] != K_DATA) begin
      port_fail(p, $sformatf("data word %08h where a drop word for group %0d is due", d, g));
      void'(expq[p].pop_front());
      return;
    end
    i = chk_idx[p];
    w = g_word[p][r][i];
    if (d != w || sol != (g_sol[p][r] && i == 0) || eol != (g_eol[p][r] && i == WORDS - 1) || err != g_err[p][r]) begin
      port_fail(p, $sformatf("group %0d word %0d: got %08h sol %0b eol %0b err %0b, expected %08h %0b %0b %0b",
                             g, i, d, sol, eol, err, w, g_sol[p][r] && i == 0, g_eol[p][r] && i == WORDS - 1,
                             g_err[p][r]));
    end
    if (i == 0) begin
      g_first[p][r] = cyc;
    end
    chk_idx[p]++;
    if (chk_idx[p] == WORDS) begin
      g_last[p][r] = cyc;
      chk_idx[p] = 0;
      g_fate[p][r] = 1;
      exp_add(p, C_CORR, g_ncorr[p][r], g_ncorr[p][r]);
      exp_add(p, C_UNCORR, g_nunc[p][r], g_nunc[p][r]);
      void'(expq[p].pop_front());
    end
  endfunction

  always @(posedge clk) begin
    logic [35:0] now;
    for (int p = 0; p < NP; p++) begin
      now = {view_data[p], view_sol[p], view_eol[p], view_err[p], view_drop[p]};
      if (chk_on) begin
        if (quiet[p] && view_valid[p]) begin
          port_fail(p, "isp_valid is high while the port is in reset");
        end

        // valid/ready: once offered, the word stays until taken
        if (hold_v[p] && !chk_ignore[p] && rs_mode[p] == 0) begin
          if (!view_valid[p]) begin
            port_fail(p, "isp_valid fell before the word was taken");
          end else if (now != hold_w[p]) begin
            port_fail(p, $sformatf("word changed while waiting for isp_ready: %09h to %09h", hold_w[p], now));
          end
        end
        hold_v[p] = view_valid[p] && !isp_ready[p];
        hold_w[p] = now;

        if (view_valid[p] && isp_ready[p] && !chk_ignore[p]) begin
          words_seen[p]++;
          last_xfer[p] = cyc;
          if (rs_mode[p] == 2 || (rs_mode[p] == 1 &&
              !head_continues(p, view_data[p], view_sol[p], view_eol[p], view_err[p], view_drop[p]))) begin
            if (!resync(p, view_data[p], view_sol[p], view_eol[p], view_err[p], view_drop[p])) begin
              continue;
            end
          end
          if (view_drop[p]) begin
            take_drop(p, view_data[p], view_sol[p], view_eol[p], view_err[p]);
          end else begin
            take_word(p, view_data[p], view_sol[p], view_eol[p], view_err[p]);
          end
        end
      end else begin
        hold_v[p] = 1'b0;
      end
    end
  end

  function automatic bit streams_idle();
    for (int p = 0; p < NP; p++) begin
      if (expq[p].size() > 0 || !lanes_idle(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(string tag, int limit = 40000);
    longint start;
    start = cyc;
    while (!streams_idle() && cyc < start + limit) begin
      wait_clk(16);
    end
    if (!streams_idle()) begin
      for (int p = 0; p < NP; p++) begin
        if (expq[p].size() > 0) begin
          fail($sformatf("%s: port %0d still waits for %0d groups (head %0d, word %0d, %0d words seen)",
                         tag, p, expq[p].size(), expq[p][0], chk_idx[p], words_seen[p]));
          expq[p].delete();
          chk_idx[p] = 0;
        end
      end
    end
    wait_clk(300);
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  real    apb_launch;
  real    irq_high_t;

  always @(posedge pclk) begin
    if (irq) begin
      irq_high_t = $realtime;
    end
  end

  // One process drives the bus, so that the access sequence is compiled once
  bit          apb_req = 1'b0;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [3:0]  apb_req_strb;
  logic [2:0]  apb_req_prot;
  logic [31:0] apb_resp_data;
  bit          apb_resp_err;
  int          apb_resp_waits;

  always begin
    wait (apb_req);
    @(posedge pclk);
    apb_launch = $realtime;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= apb_req_write;
    apb_addr   <= apb_req_addr;
    apb_wdata  <= apb_req_write ? apb_req_wdata : 32'h0;
    apb_strb   <= apb_req_write ? apb_req_strb : 4'h0;
    apb_prot   <= apb_req_prot;
    @(posedge pclk);
    apb_enable <= 1'b1;
    apb_resp_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready) begin
        break;
      end
      apb_resp_waits++;
      if (apb_resp_waits > 3000) begin
        fail($sformatf("APB access to %03h never completed", apb_req_addr));
        break;
      end
    end
    apb_resp_data = apb_rdata;
    apb_resp_err  = apb_slverr;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
    apb_req = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input logic [2:0] prot,
                            output logic [31:0] rdata, output bit err, output int waits);
    if (apb_req) begin
      fail("bench: two APB accesses at once");
    end
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_req_strb  = strb;
    apb_req_prot  = prot;
    apb_req       = 1'b1;
    wait (!apb_req);
    rdata = apb_resp_data;
    err   = apb_resp_err;
    waits = apb_resp_waits;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          err;
    int          waits;
    apb_access(1'b1, addr, data, 4'hF, 3'b001, rdata, err, waits);
    if (err) begin
      fail($sformatf("write of %08h to %03h failed with apb_slverr", data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    int waits;
    apb_access(1'b0, addr, 32'h0, 4'h0, 3'b001, data, err, waits);
    if (err) begin
      fail($sformatf("read of %03h failed with apb_slverr", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
    end
  endtask

  // Access that must end in apb_slverr; with first set it must also end in
  // its first access cycle
  task automatic reg_refused(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [3:0] strb, input logic [2:0] prot, input bit first,
                             input string what);
    logic [31:0] rdata;
    bit          err;
    int          waits;
    apb_access(write, addr, wdata, strb, prot, rdata, err, waits);
    if (!err) begin
      fail($sformatf("%s: access to %03h completed without apb_slverr", what, addr));
    end
    if (first && waits != 0) begin
      fail($sformatf("%s: refused access to %03h took %0d wait states", what, addr, waits));
    end
    if (!write && rdata != 32'h0 && (addr == 12'h004 || addr >= 12'h1C0 || (addr > A_SNAPSHOT && addr < A_COUNT))) begin
      fail($sformatf("%s: unmapped read of %03h returned %08h", what, addr, rdata));
    end
  endtask

  // STATUS.CORE_READY follows rst_n through synchronizers, so accesses are
  // judged against it only once it has fallen
  task automatic core_down_wait(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    status = 32'h100;
    while (polls < 20 && status[8]) begin
      reg_read(A_STATUS, status);
      polls++;
    end
    if (status[8]) begin
      fail($sformatf("%s: STATUS.CORE_READY stays high in core reset", what));
    end
  endtask

  task automatic core_ready_wait(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    status = 32'h0;
    while (polls < 100 && !status[8]) begin
      reg_read(A_STATUS, status);
      polls++;
    end
    if (!status[8]) begin
      fail($sformatf("%s: STATUS.CORE_READY never rose", what));
    end
  endtask

  function automatic logic [31:0] ctrl_value(logic [5:0] enable, logic [5:0] port_reset, int limit);
    return {13'd0, 3'(limit), 2'd0, port_reset, 2'd0, enable};
  endfunction

  // ===========================================================================
  // Counter checkpoints
  // ===========================================================================

  function automatic logic [11:0] count_addr(int p, int k);
    return A_COUNT + 12'(32 * p + 4 * k);
  endfunction

  function automatic string count_name(int k);
    case (k)
      C_CODE:   return "CODE_ERR";
      C_DISP:   return "DISP_ERR";
      C_LOCK:   return "LOCK_LOSS";
      C_HDR:    return "HDR_ERR";
      C_SKEW:   return "SKEW_ERR";
      C_DROP:   return "GROUP_DROP";
      C_CORR:   return "CW_CORRECTED";
      default:  return "CW_UNCORR";
    endcase
  endfunction

  // Snapshot, read every counter against its expected range, then check and
  // clear the interrupt status
  task automatic checkpoint_body(input string tag, input bit clear);
    logic [31:0] value;
    logic [31:0] status;
    int          bit_index;
    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
    for (int p = 0; p < NP; p++) begin
      for (int k = 0; k < 8; k++) begin
        reg_read(count_addr(p, k), value);
        if (int'(value[15:0]) < exp_lo[p][k] || int'(value[15:0]) > exp_hi[p][k] || value[31:16] != 16'h0) begin
          fail($sformatf("%s: port %0d %s reads %0d, expected %0d to %0d", tag, p, count_name(k),
                         value, exp_lo[p][k], exp_hi[p][k]));
        end else if (verbose && value != 0) begin
          note($sformatf("%s: port %0d %s = %0d", tag, p, count_name(k), value));
        end
      end
    end
    if (clear) begin
      exp_clear_counts();
    end

    reg_read(A_IRQ_STATUS, status);
    for (int p = 0; p < NP; p++) begin
      for (int c = 0; c < 5; c++) begin
        bit_index = 6 * c + p;
        if (irq_lo[p][c] > 0 && !status[bit_index]) begin
          fail($sformatf("%s: IRQ_STATUS bit %0d (port %0d) is clear after %0d events", tag, bit_index, p, irq_lo[p][c]));
        end
        if (irq_hi[p][c] == 0 && status[bit_index]) begin
          fail($sformatf("%s: IRQ_STATUS bit %0d (port %0d) is set with no event", tag, bit_index, p));
        end
      end
    end
    if (status[31:30] != 2'b00) begin
      fail($sformatf("%s: IRQ_STATUS %08h has bits above 29", tag, status));
    end
    reg_write(A_IRQ_STATUS, status);
    exp_clear_irq();
    reg_read(A_IRQ_STATUS, status);
    if (status != 32'h0) begin
      fail($sformatf("%s: IRQ_STATUS %08h after writing ones to clear it", tag, status));
    end
    repeat (3) @(posedge pclk);
    if (irq) begin
      fail($sformatf("%s: irq high with IRQ_STATUS clear", tag));
    end
  endtask

  bit    cp_req = 1'b0;
  string cp_tag;
  bit    cp_clear;

  always begin
    wait (cp_req);
    checkpoint_body(cp_tag, cp_clear);
    cp_req = 1'b0;
  end

  task automatic checkpoint(input string tag, input bit clear);
    cp_tag   = tag;
    cp_clear = clear;
    cp_req   = 1'b1;
    wait (!cp_req);
  endtask

  // ===========================================================================
  // Packet staging
  // ===========================================================================

  int         st_port;
  int         st_n;
  int         st_line;
  logic [7:0] st_orig [4][MAXN + 1][255];
  logic [7:0] st_sent [4][MAXN + 1][255];
  int         st_kind [4][MAXN + 1][255];
  int         st_case [4][MAXN + 1];
  int         st_hkind[4][6];

  // packet options, back to defaults after each emit
  int so_hdr;          // 1 CRC on all lanes, 2 N = 0, 3 N + 1 on lane 2, 4 no SOP, 5 code error in H1, 6 CRC on lane 1
  int so_lead;         // commas before DESKEW on every lane
  int so_gap;          // commas after EOP on every lane
  int so_phase;        // word phase change, cycles
  int so_space;        // spacing mode for the packet, -1 to keep
  int so_skew_lane;    // lane sent late by so_skew symbols
  int so_skew;
  int so_skew_delay;   // and its words so many cycles later
  bit so_skew_lost;    // the skew is too large and the packet is lost
  bit so_skew_twice;   // the late lane's FIFO then gives a second skew error
  int so_lol_lane;     // lane that loses lock, 4 for every lane
  int so_lol_group;
  int so_lol_sym;
  int so_lol_len;
  bit so_lol_cut;      // the packet ends with the run of invalid groups
  int so_err_limit;    // CTRL.ERR_LIMIT in force, for the code error count
  bit so_may [MAXN];   // group may be lost to an ISP overflow

  function automatic void stage_defaults();
    so_hdr       = 0;
    so_lead      = 0;
    so_gap       = 4;
    so_phase     = 0;
    so_space     = -1;
    so_skew_lane  = -1;
    so_skew       = 0;
    so_skew_delay = 0;
    so_skew_lost  = 1'b0;
    so_skew_twice = 1'b0;
    so_lol_lane   = -1;
    so_lol_group  = 0;
    so_lol_sym    = 0;
    so_lol_len    = 0;
    so_lol_cut    = 1'b0;
    for (int g = 0; g < MAXN; g++) begin
      so_may[g] = 1'b0;
    end
  endfunction

  function automatic void rs_encode(int l, int g);
    logic [7:0] rem [16];
    logic [7:0] feedback;
    for (int i = 0; i < 16; i++) begin
      rem[i] = 8'h00;
    end
    for (int j = 0; j < 239; j++) begin
      feedback = st_orig[l][g][j] ^ rem[15];
      for (int i = 15; i > 0; i--) begin
        rem[i] = rem[i - 1] ^ gf_mul(feedback, gen_poly[i]);
      end
      rem[0] = gf_mul(feedback, gen_poly[0]);
    end
    for (int m = 0; m < 16; m++) begin
      st_orig[l][g][239 + m] = rem[15 - m];
    end
  endfunction

  // Every syndrome of a staged original must be zero
  function automatic bit syndromes_zero_body(int l, int g);
    logic [7:0] s;
    for (int i = 0; i < 16; i++) begin
      s = 8'h00;
      for (int j = 0; j < 255; j++) begin
        s = gf_mul(s, alpha_pow[i]) ^ st_orig[l][g][j];
      end
      if (s != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void stage_codeword_body(int l, int g);
    for (int j = 0; j < 239; j++) begin
      st_orig[l][g][j] = 8'(next_random());
    end
    rs_encode(l, g);
    for (int j = 0; j < 255; j++) begin
      st_sent[l][g][j] = st_orig[l][g][j];
      st_kind[l][g][j] = S_NORMAL;
    end
    st_case[l][g] = -1;
  endfunction

  function automatic void stage_new_body(int p, int n);
    st_port = p;
    st_n    = n;
    st_line = (next_random() & 16'hFEFF) | 16'h0100;
    for (int l = 0; l < 4; l++) begin
      for (int g = 0; g < n; g++) begin
        stage_codeword_body(l, g);
      end
      for (int h = 0; h < 6; h++) begin
        st_hkind[l][h] = S_NORMAL;
      end
    end
  endfunction

  // count symbol errors in distinct positions, or in distinct words
  function automatic void stage_errors_body(int l, int g, int count, bit distinct_words);
    bit used [255];
    bit word_used [64];
    int j;
    for (int i = 0; i < 255; i++) begin
      used[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      word_used[i] = 1'b0;
    end
    for (int e = 0; e < count; e++) begin
      do begin
        j = rnd(255);
      end while (used[j] || (distinct_words && word_used[j / 4]));
      used[j] = 1'b1;
      word_used[j / 4] = 1'b1;
      st_sent[l][g][j] = st_sent[l][g][j] ^ 8'(1 + rnd(255));
    end
  endfunction

  function automatic void stage_error_at(int l, int g, int j);
    st_sent[l][g][j] = st_sent[l][g][j] ^ 8'(1 + rnd(255));
  endfunction

  // Random errors of 0 to 8 on lanes 0 to 2 and eight in distinct words on
  // lane 3, so that lane 3, decoded last in its group, always has the same
  // correction count and the group's completion time is repeatable
  function automatic void stage_errors_std_body();
    for (int g = 0; g < st_n; g++) begin
      for (int l = 0; l < 3; l++) begin
        stage_errors_body(l, g, rnd(9), 1'b0);
      end
      stage_errors_body(3, g, 8, 1'b1);
    end
  endfunction

  function automatic void stage_case_body(int l, int g, int c);
    for (int j = 0; j < 255; j++) begin
      st_sent[l][g][j] = case_byte(c, j);
      st_orig[l][g][j] = case_byte(c, 256 + j);
      st_kind[l][g][j] = S_NORMAL;
    end
    st_case[l][g] = c;
  endfunction

  // Byte whose 6b sub-block is unbalanced, so that a disparity error on it
  // leaves the same running disparity under every reading of the rules
  function automatic logic [7:0] disp_byte();
    logic [4:0] x [13];
    x = '{5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31};
    return {3'(rnd(8)), x[rnd(13)]};
  endfunction

  function automatic logic [7:0] decoded_byte(int l, int g, int j);
    if (st_kind[l][g][j] == S_CODE || st_kind[l][g][j] == S_KSYM) begin
      return 8'h00;
    end
    return st_sent[l][g][j];
  endfunction

  function automatic int item_for(int l, int g, int j);
    case (st_kind[l][g][j])
      S_CODE:  return IT_CODE << 9;
      S_DISP:  return int'(st_sent[l][g][j]) | (IT_DISP << 9);
      S_KSYM:  return sym_item(K_SOP, 1'b1);
      default: return sym_item(st_sent[l][g][j], 1'b0);
    endcase
  endfunction

  function automatic void push_sym(int ln, int item);
    txq[ln].push_back(item);
  endfunction

  function automatic void push_commas_body(int p, int count);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < count; i++) begin
        push_sym(4 * p + l, sym_item(K_COMMA, 1'b1));
      end
    end
  endfunction

  function automatic void push_space(int p, int mode);
    for (int l = 0; l < 4; l++) begin
      push_sym(4 * p + l, (IT_SPACE << 9) | (mode << 12));
    end
  endfunction

  // Turns the staged packet into lane items, expected groups and counts, and
  // returns the id of its first group
  function automatic int stage_emit_body();
    int          p;
    int          pk;
    int          first;
    int          nl;
    int          ln;
    int          g;
    int          r;
    int          item;
    int          ncode;
    int          ndisp;
    int          nerr;
    int          flag;
    int          lead;
    int          trail;
    int          lol_at;
    logic [7:0]  hdr [6];
    logic [15:0] crc;
    logic [7:0]  out [4][239];
    bit          dead;

    p  = st_port;
    pk = pid_next[p];
    pid_next[p]++;
    pkt_t[p][pk & (RING - 1)] = -1;
    pkt_n[p][pk & (RING - 1)] = 0;
    first = gid_next[p];
    ncode = 0;
    ndisp = 0;
    if (so_hdr == 3) begin
      stage_codeword_body(2, st_n);
    end

    // expected stream
    if (so_hdr != 0) begin
      g = new_group(p, K_HDR, pk);
      exp_add(p, C_HDR, 1, 1);
    end else if (so_skew_lost) begin
      for (int k = 0; k < st_n; k++) begin
        g = new_group(p, K_LOSTOPT, pk);
        g_sol[p][g & (RING - 1)] = k == 0;
        g_eol[p][g & (RING - 1)] = k == st_n - 1;
      end
      if (so_skew_twice) begin
        g = new_group(p, K_MARKS, pk);
      end
      exp_add(p, C_SKEW, so_skew_twice ? 2 : 1, so_skew_twice ? 2 : 1);
      exp_add(p, C_DROP, 0, st_n);
    end else begin
      for (int k = 0; k < st_n; k++) begin
        dead = so_lol_lane >= 0 && k >= so_lol_group;
        g = new_group(p, dead ? K_LOST : K_DATA, pk);
        r = g & (RING - 1);
        g_sol[p][r] = k == 0;
        g_eol[p][r] = k == st_n - 1;
        g_may[p][r] = so_may[k];
        if (!dead) begin
          for (int l = 0; l < 4; l++) begin
            nerr = 0;
            for (int j = 0; j < 255; j++) begin
              if (decoded_byte(l, k, j) != st_orig[l][k][j]) begin
                nerr++;
              end
            end
            if (st_case[l][k] >= 0) begin
              flag = int'(case_byte(st_case[l][k], 255));
            end else begin
              flag = nerr > 0 ? 1 : 0;
              if (nerr > 8) begin
                fail($sformatf("bench: %0d errors staged on lane %0d of port %0d", nerr, l, p));
              end
            end
            for (int i = 0; i < WORDS; i++) begin
              out[l][i] = flag == 2 ? decoded_byte(l, k, i) : st_orig[l][k][i];
            end
            if (flag == 1) begin
              g_ncorr[p][r]++;
            end
            if (flag == 2) begin
              g_nunc[p][r]++;
            end
          end
          g_err[p][r] = g_nunc[p][r] > 0;
          for (int i = 0; i < WORDS; i++) begin
            g_word[p][r][i] = {out[3][i], out[2][i], out[1][i], out[0][i]};
          end
          if (fault == 1 && p == 0 && k == 0 && pk == 0) begin
            g_word[p][r][17] = g_word[p][r][17] ^ 32'h0000_0100;
          end
        end
      end
      if (so_lol_lane >= 0) begin
        nl = so_lol_lane == 4 ? 4 : 1;
        exp_add(p, C_LOCK, nl, nl);
        exp_add(p, C_CODE, nl * (so_err_limit - 1), nl * (so_err_limit + 1));
        exp_add(p, C_DROP, 1, st_n - so_lol_group);
        if (fault == 2) begin
          g = new_group(p, K_LOST, pk);
        end
      end
    end

    // lane items
    for (int l = 0; l < 4; l++) begin
      ln = 4 * p + l;
      nl = (so_hdr == 3 && l == 2) ? st_n + 1 : (so_hdr == 2 ? 0 : st_n);
      if (so_phase != 0) begin
        push_sym(ln, (IT_PHASE << 9) | ((so_phase & 16'hFFFF) << 12));
      end
      if (so_space >= 0) begin
        push_sym(ln, (IT_SPACE << 9) | (so_space << 12));
      end
      if (l == so_skew_lane && so_skew_delay != 0) begin
        push_sym(ln, (IT_PHASE << 9) | ((so_skew_delay & 16'hFFFF) << 12));
      end
      lead = so_lead + (l == so_skew_lane ? so_skew : 0);
      for (int i = 0; i < lead; i++) begin
        push_sym(ln, sym_item(K_COMMA, 1'b1));
      end
      push_sym(ln, sym_item(K_DESKEW, 1'b1) | MK_PKT);
      mkq[ln].push_back(pk | ID_PKT);

      if (so_hdr == 4) begin
        push_sym(ln, sym_item(8'hB5, 1'b0));
      end else begin
        push_sym(ln, sym_item(K_SOP, 1'b1));
        hdr[0] = {7'd0, pk == 0};
        hdr[1] = st_line[15:8];
        hdr[2] = st_line[7:0];
        hdr[3] = 8'(nl);
        crc = header_crc(hdr[0], hdr[1], hdr[2], hdr[3]);
        hdr[4] = crc[15:8];
        hdr[5] = crc[7:0];
        if (so_hdr == 1) begin
          hdr[5] = hdr[5] ^ 8'h5A;
        end
        if (so_hdr == 6 && l == 1) begin
          hdr[4] = hdr[4] ^ 8'h01;
        end
        if (so_hdr == 5) begin
          st_hkind[l][1] = S_CODE;
        end
        for (int h = 0; h < 6; h++) begin
          case (st_hkind[l][h])
            S_CODE: begin
              push_sym(ln, IT_CODE << 9);
              ncode++;
            end
            S_DISP: begin
              push_sym(ln, int'(hdr[h]) | (IT_DISP << 9));
              ndisp++;
            end
            default: push_sym(ln, sym_item(hdr[h], 1'b0));
          endcase
        end

        lol_at = (l == so_lol_lane || so_lol_lane == 4) ? 255 * so_lol_group + so_lol_sym : 1 << 30;
        for (int k = 0; k < nl; k++) begin
          for (int j = 0; j < 255; j++) begin
            if (255 * k + j >= lol_at) begin
              if (255 * k + j < lol_at + so_lol_len) begin
                push_sym(ln, (IT_RAW << 9) | (10'h140 << 12));
              end else if (!so_lol_cut) begin
                push_sym(ln, sym_item(K_COMMA, 1'b1));
              end
              continue;
            end
            item = item_for(l, k, j);
            if (st_kind[l][k][j] == S_CODE || st_kind[l][k][j] == S_KSYM) begin
              ncode++;
            end
            if (st_kind[l][k][j] == S_DISP) begin
              ndisp++;
            end
            if (j == 254 && so_hdr == 0 && !so_skew_lost) begin
              item = item | MK_CW;
              mkq[ln].push_back((first + k) & 32'hFFFF);
            end
            push_sym(ln, item);
          end
        end
        push_sym(ln, lol_at < (1 << 30) ? sym_item(K_COMMA, 1'b1) : sym_item(K_EOP, 1'b1));
      end

      trail = so_gap;
      if (so_skew_lane >= 0 && l != so_skew_lane) begin
        trail = trail + so_skew;
      end
      if (so_hdr == 3 && l != 2) begin
        trail = trail + 255;
      end
      for (int i = 0; i < trail; i++) begin
        push_sym(ln, sym_item(K_COMMA, 1'b1));
      end
      if (l == so_skew_lane && so_skew_delay != 0) begin
        push_sym(ln, (IT_PHASE << 9) | ((-so_skew_delay & 16'hFFFF) << 12));
      end
    end

    exp_add(p, C_CODE, ncode, ncode);
    exp_add(p, C_DISP, ndisp, ndisp);
    stage_defaults();
    return first;
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================

  localparam int OFFSET [4] = '{3, 11, 0, 17};

  int cur_limit;

  // mode 0: bit offsets by lane index and one word phase for all lanes;
  // mode 1: random offsets and a random phase for every lane;
  // mode 2: one offset and one phase for the four lanes of a port
  task automatic lanes_setup(int mode);
    for (int ln = 0; ln < NL; ln++) begin
      if (mode == 0) begin
        lane_start(ln, OFFSET[ln % 4], 0);
      end else if (mode == 1) begin
        lane_start(ln, rnd(20), rnd(18));
      end else begin
        lane_start(ln, (3 + 7 * (ln / 4)) % 20, (5 * (ln / 4)) % 18);
      end
    end
  endtask

  task automatic bring_up(input logic [31:0] ctrl);
    core_ready_wait("bring-up");
    chk_on = 1'b1;
    reg_write(A_CTRL, ctrl);
    reg_expect(A_CTRL, ctrl, CTRL_MASK, "CTRL after bring-up");
    cur_limit = int'(ctrl[18:16]) == 0 ? 1 : int'(ctrl[18:16]);
    so_err_limit = cur_limit;
  endtask

  // Code errors alone in the idle stream of one lane, each followed by two commas
  function automatic void idle_code_errors_body(int p, int l, int count);
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < count; e++) begin
        if (i == l) begin
          push_sym(4 * p + i, IT_CODE << 9);
        end else begin
          push_sym(4 * p + i, sym_item(K_COMMA, 1'b1));
        end
      end
    end
  endfunction

  // Idle stream with a run of invalid groups on one lane, long enough to lose lock
  function automatic void idle_lock_loss_body(int p, int l, int length);
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < length; e++) begin
        if (i == l) begin
          push_sym(4 * p + i, (IT_RAW << 9) | (10'h140 << 12));
        end else begin
          push_sym(4 * p + i, sym_item(K_COMMA, 1'b1));
        end
      end
    end
    push_commas_body(p, 8);
    exp_add(p, C_LOCK, 1, 1);
    exp_add(p, C_CODE, cur_limit - 1, cur_limit + 1);
  endfunction

  // Errors every two symbols: two or three words in a row hold an invalid group
  function automatic void idle_error_run_body(int p, int l, int count);
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < count; e++) begin
        push_sym(4 * p + i, i == l ? (IT_CODE << 9) : sym_item(K_COMMA, 1'b1));
        push_sym(4 * p + i, sym_item(K_COMMA, 1'b1));
      end
    end
    push_commas_body(p, 8);
  endfunction

  // Disparity errors at data symbols, whose bytes are replaced by ones that
  // allow the error before the codeword is encoded again
  function automatic void stage_disp_body(int l, int g, int first, int step, int count);
    int j;
    j = first;
    for (int e = 0; e < count; e++) begin
      st_orig[l][g][j] = disp_byte();
      j = j + step;
    end
    rs_encode(l, g);
    for (int i = 0; i < 255; i++) begin
      st_sent[l][g][i] = st_orig[l][g][i];
    end
    j = first;
    for (int e = 0; e < count; e++) begin
      st_kind[l][g][j] = S_DISP;
      j = j + step;
    end
  endfunction

  // ===========================================================================
  // Idle-stream patterns of the lane front end
  // ===========================================================================

  // Code group from its sub-blocks as the clause 36 tables write them
  function automatic logic [9:0] group_of(logic [5:0] abcdei, logic [3:0] fghj);
    logic [9:0] code;
    for (int i = 0; i < 6; i++) begin
      code[i] = abcdei[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      code[6 + i] = fghj[3 - i];
    end
    return code;
  endfunction

  // Running disparity after a group, from the disparity of its sub-blocks
  function automatic logic rd_after(logic [5:0] abcdei, logic [3:0] fghj, logic rd);
    if (ones4(fghj) != 2 || fghj == 4'b0011 || fghj == 4'b1100) begin
      return ones4(fghj) > 2 || fghj == 4'b0011;
    end
    if (ones6(abcdei) != 3 || abcdei == 6'b000111 || abcdei == 6'b111000) begin
      return ones6(abcdei) > 3 || abcdei == 6'b000111;
    end
    return rd;
  endfunction

  // Invalid groups built from valid sub-blocks in the wrong column: the K28
  // 6b block of either polarity with a 4b block that K28 never takes, D.11.P7
  // where A7 is due, and a 2-ones 6b block with an RD+ 4b block. None holds a
  // comma, alone or next to one. Each is sent between two commas and counted
  // once; the list goes out twice, one symbol apart, so that both decoders of
  // a lane see every group.
  function automatic void bad_groups_body(int p);
    logic [5:0] six  [6];
    logic [3:0] four [6];
    int         ln;
    six  = '{6'b110000, 6'b110000, 6'b001111, 6'b001111, 6'b110100, 6'b011000};
    four = '{4'b1010,   4'b1001,   4'b0101,   4'b0110,   4'b0001,   4'b1000};
    for (int l = 0; l < 4; l++) begin
      ln = 4 * p + l;
      for (int pass = 0; pass < 2; pass++) begin
        for (int b = 0; b < 6; b++) begin
          push_sym(ln, (IT_RAW << 9) | (int'(group_of(six[b], four[b])) << 12) | RAW_RD
                       | (int'(rd_after(six[b], four[b], 1'b0)) << 22));
          push_sym(ln, sym_item(K_COMMA, 1'b1));
          push_sym(ln, sym_item(K_COMMA, 1'b1));
        end
        push_sym(ln, sym_item(K_COMMA, 1'b1));
      end
    end
    exp_add(p, C_CODE, 48, 48);
  endfunction

  // One relock of every lane of a port at bit offset target of its window.
  // An invalid group loses lock (ERR_LIMIT 1), two D.21.5 fillers follow,
  // then a slip of alternating bits places the first comma so many bits
  // after a word boundary. Word boundaries lie at stream positions equal to
  // bits_out modulo 20.
  function automatic void relock_body(int p, int target);
    int     ln;
    longint pos;
    int     slip;
    for (int l = 0; l < 4; l++) begin
      ln = 4 * p + l;
      push_sym(ln, IT_CODE << 9);
      push_sym(ln, sym_item(8'hB5, 1'b0));
      push_sym(ln, sym_item(8'hB5, 1'b0));
      pos = tail_bits(ln);
      slip = int'((longint'(target) + bits_out[ln] - pos) % 20);
      if (slip < 0) begin
        slip = slip + 20;
      end
      if (slip > 0) begin
        push_sym(ln, (IT_SLIP << 9) | (slip << 12));
      end
      for (int i = 0; i < 6; i++) begin
        push_sym(ln, sym_item(K_COMMA, 1'b1));
      end
    end
    exp_add(p, C_CODE, 4, 4);
    exp_add(p, C_LOCK, 4, 4);
  endfunction

  // words PHY words of a comma and an invalid group (kind 0), or of a comma
  // and a data byte of the wrong disparity (kind 1). With ERR_LIMIT 1 the
  // lane loses lock at every invalid group and locks again at the comma
  // that follows it, so every invalid group is decoded once, in a word of
  // its own: the counts are exact.
  function automatic void flood_body(int p, int kind, int words);
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < words; w++) begin
        push_sym(4 * p + l, sym_item(K_COMMA, 1'b1));
        if (kind == 0) begin
          push_sym(4 * p + l, IT_CODE << 9);
        end else begin
          push_sym(4 * p + l, int'(disp_byte()) | (IT_DISP << 9));
        end
      end
    end
    push_commas_body(p, 6);
    if (kind == 0) begin
      exp_add(p, C_LOCK, 4 * words, 4 * words);
      exp_add(p, C_CODE, 4 * words, 4 * words);
    end else begin
      exp_add(p, C_DISP, 4 * words, 4 * words);
    end
  endfunction

  // ===========================================================================
  // Bench operations
  // ===========================================================================

  // Large bench steps run in one process, so that the simulator compiles
  // each of them once rather than at every call
  localparam int OP_NEW        = 1;
  localparam int OP_CODEWORD   = 2;
  localparam int OP_ERRORS     = 3;
  localparam int OP_ERRORS_STD = 4;
  localparam int OP_CASE       = 5;
  localparam int OP_COMMAS     = 6;
  localparam int OP_EMIT       = 7;
  localparam int OP_IDLE_CODE  = 8;
  localparam int OP_IDLE_LOCK  = 9;
  localparam int OP_IDLE_RUN   = 10;
  localparam int OP_DISP       = 11;
  localparam int OP_SYNDROMES  = 12;
  localparam int OP_BAD_GROUPS = 13;
  localparam int OP_RELOCK     = 14;
  localparam int OP_FLOOD      = 15;

  int op_code;
  int op_a [5];
  int op_ret;
  bit op_busy = 1'b0;

  always begin
    wait (op_busy);
    case (op_code)
      OP_NEW:        stage_new_body(op_a[0], op_a[1]);
      OP_CODEWORD:   stage_codeword_body(op_a[0], op_a[1]);
      OP_ERRORS:     stage_errors_body(op_a[0], op_a[1], op_a[2], op_a[3] != 0);
      OP_ERRORS_STD: stage_errors_std_body();
      OP_CASE:       stage_case_body(op_a[0], op_a[1], op_a[2]);
      OP_COMMAS:     push_commas_body(op_a[0], op_a[1]);
      OP_EMIT:       op_ret = stage_emit_body();
      OP_IDLE_CODE:  idle_code_errors_body(op_a[0], op_a[1], op_a[2]);
      OP_IDLE_LOCK:  idle_lock_loss_body(op_a[0], op_a[1], op_a[2]);
      OP_IDLE_RUN:   idle_error_run_body(op_a[0], op_a[1], op_a[2]);
      OP_DISP:       stage_disp_body(op_a[0], op_a[1], op_a[2], op_a[3], op_a[4]);
      OP_SYNDROMES:  op_ret = int'(syndromes_zero_body(op_a[0], op_a[1]));
      OP_BAD_GROUPS: bad_groups_body(op_a[0]);
      OP_RELOCK:     relock_body(op_a[0], op_a[1]);
      OP_FLOOD:      flood_body(op_a[0], op_a[1], op_a[2]);
      default:       fail("bench: unknown operation");
    endcase
    op_busy = 1'b0;
  end

  task automatic bench_op(input int code, input int a0 = 0, input int a1 = 0, input int a2 = 0,
                          input int a3 = 0, input int a4 = 0);
    op_code = code;
    op_a[0] = a0;
    op_a[1] = a1;
    op_a[2] = a2;
    op_a[3] = a3;
    op_a[4] = a4;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  task automatic stage_new(input int p, input int n);
    bench_op(OP_NEW, p, n);
  endtask

  task automatic stage_codeword(input int l, input int g);
    bench_op(OP_CODEWORD, l, g);
  endtask

  task automatic stage_errors(input int l, input int g, input int count, input bit distinct_words);
    bench_op(OP_ERRORS, l, g, count, int'(distinct_words));
  endtask

  task automatic stage_errors_std();
    bench_op(OP_ERRORS_STD);
  endtask

  task automatic stage_case(input int l, input int g, input int c);
    bench_op(OP_CASE, l, g, c);
  endtask

  task automatic push_commas(input int p, input int count);
    bench_op(OP_COMMAS, p, count);
  endtask

  task automatic stage_emit(output int first);
    bench_op(OP_EMIT);
    first = op_ret;
  endtask

  task automatic idle_code_errors(input int p, input int l, input int count);
    bench_op(OP_IDLE_CODE, p, l, count);
  endtask

  task automatic idle_lock_loss(input int p, input int l, input int length);
    bench_op(OP_IDLE_LOCK, p, l, length);
  endtask

  task automatic idle_error_run(input int p, input int l, input int count);
    bench_op(OP_IDLE_RUN, p, l, count);
  endtask

  task automatic stage_disp(input int l, input int g, input int first, input int step, input int count);
    bench_op(OP_DISP, l, g, first, step, count);
  endtask

  task automatic bad_groups(input int p);
    bench_op(OP_BAD_GROUPS, p);
  endtask

  task automatic relock(input int p, input int target);
    bench_op(OP_RELOCK, p, target);
  endtask

  task automatic flood(input int p, input int kind, input int words);
    bench_op(OP_FLOOD, p, kind, words);
  endtask

  task automatic syndromes_zero(input int l, input int g, output bit zero);
    bench_op(OP_SYNDROMES, l, g);
    zero = op_ret != 0;
  endtask

  // ===========================================================================
  // Run 1: workload
  // ===========================================================================

  // decode_interval is measured from the ports. Every codeword of lane 3
  // carries eight corrections in distinct words, and lane 3 is granted last
  // in its group, so a group's first ISP word follows the grant of its lane 3
  // codeword by a fixed time. With all 24 codewords of a burst waiting, the
  // last group of the burst starts 23 intervals after the burst's first
  // grant; with one port alone, 3 intervals. The difference of the two delays,
  // from the earliest codeword arrival to the last group's first word, is 20
  // decoder intervals. The receiver decodes symbols in pairs, so every last
  // symbol of a codeword is placed at the same symbol parity, which keeps the
  // delay from its word to the decoder the same.
  localparam int WL_PACKETS = 5;

  function automatic int next_symbol(int ln);
    return int'(bits_in[ln] / 10) + queued_symbols(ln);
  endfunction

  task automatic test_workload();
    int     phase [NP];
    int     shift;
    int     first [NP][WL_PACKETS];
    int     cal;
    int     parity;
    int     r;
    longint d1;
    longint earliest;
    longint latest;
    real    sum;
    real    mean;
    real    start_t;

    watchdog = 32000;
    lanes_setup(0);
    bring_up(ctrl_value(6'h3F, 6'h00, 4));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    start_t = $realtime;
    wait_clk(300);

    // one port alone
    parity = next_symbol(0) & 1;
    stage_new(0, 1);
    stage_errors_std();
    so_gap = 20;
    stage_emit(cal);
    wait_idle("workload calibration");
    d1 = g_first[0][cal & (RING - 1)] - g_arr[0][cal & (RING - 1)];
    note($sformatf("one port: first word %0d cycles after the last codeword arrived, %0d words in %0d cycles",
                   d1, WORDS, g_last[0][cal & (RING - 1)] - g_first[0][cal & (RING - 1)] + 1));

    // all ports at line rate, word phase moved per packet and port
    for (int p = 0; p < NP; p++) begin
      phase[p] = 0;
      if ((next_symbol(4 * p) & 1) != parity) begin
        push_commas(p, 1);
      end
    end
    for (int k = 0; k < WL_PACKETS; k++) begin
      for (int p = 0; p < NP; p++) begin
        shift = ((7 * k + 5 * p + 3) % 18) - phase[p];
        if (shift > 9) begin
          shift = shift - 18;
        end
        if (shift < -8) begin
          shift = shift + 18;
        end
        phase[p] = (phase[p] + shift + 18) % 18;
        stage_new(p, 1);
        stage_errors_std();
        so_phase = shift;
        so_gap = 20;
        stage_emit(first[p][k]);
      end
    end
    wait_idle("workload");

    sum = 0.0;
    for (int b = 0; b < WL_PACKETS; b++) begin
      earliest = 64'd1 << 60;
      latest = -1;
      for (int p = 0; p < NP; p++) begin
        r = first[p][b] & (RING - 1);
        if (g_arr_n[p][r] < 4 || g_first[p][r] < 0) begin
          fail($sformatf("workload: burst %0d of port %0d has no timing", b, p));
        end
        if (g_arr[p][r] < earliest) begin
          earliest = g_arr[p][r];
        end
        if (g_first[p][r] > latest) begin
          latest = g_first[p][r];
        end
      end
      note($sformatf("burst %0d: last group starts %0d cycles after the first arrival, interval %0.2f",
                     b, latest - earliest, real'(latest - earliest - d1) / 20.0));
      sum = sum + real'(latest - earliest - d1) / 20.0;
    end
    mean = sum / real'(WL_PACKETS);
    if (mean > 63.995 && mean < 64.005) begin
      $display("FIGURE decode_interval 64");
    end else begin
      $display("FIGURE decode_interval %0.2f", mean);
    end
    if (mean < 63.5 || mean > 64.5) begin
      fail($sformatf("decoder interval %0.2f cycles, the specification gives 64", mean));
    end
    checkpoint("workload", 1'b1);
    if (irq_high_t > start_t) begin
      fail("workload: irq rose without an interrupt event");
    end
    $display("FIGURE cycles %0d", cyc);
  endtask

  // ===========================================================================
  // Run 2: core and APB resets alone
  // ===========================================================================

  task automatic test_reset_core();
    logic [31:0] ctrl;
    logic [31:0] data;
    logic [31:0] kept;
    bit          err;
    int          waits;
    int          g;
    int          first0;

    watchdog = 30000;
    lanes_setup(1);
    ctrl = ctrl_value(6'h3F, 6'h00, 6);
    bring_up(ctrl);
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(300);

    // presetn alone, in mid-traffic, with non-default settings
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < NP; p++) begin
        stage_new(p, 1);
        stage_errors_std();
        stage_emit(g);
        if (k == 0 && p == 0) begin
          first0 = g;
        end
      end
    end
    while (g_arr_n[0][first0 & (RING - 1)] < 4) begin
      wait_clk(8);
    end
    wait_clk(150);
    #0.37;
    presetn = 1'b0;
    #41.3;
    presetn = 1'b1;
    note("presetn pulse in mid-traffic");
    apb_access(1'b0, A_CTRL, 32'h0, 4'h0, 3'b001, data, err, waits);
    if (err || (data & CTRL_MASK) != ctrl) begin
      fail($sformatf("first access after presetn: CTRL reads %08h with slverr %0b, expected %08h", data, err, ctrl));
    end
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after presetn");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn");
    reg_expect(A_STATUS, 32'h100, 32'h33F, "STATUS after presetn");
    if (irq) begin
      fail("irq high after presetn");
    end
    reg_write(A_CTRL, ctrl);
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_idle("presetn");
    checkpoint("after presetn", 1'b1);

    // an interrupt bit that must survive the core reset
    stage_new(1, 1);
    so_hdr = 4;
    stage_emit(g);
    wait_idle("header error before rst_n");
    reg_read(A_IRQ_STATUS, kept);
    if (kept != 32'h0008_0000) begin
      fail($sformatf("IRQ_STATUS %08h before rst_n, expected bit 19 alone", kept));
    end

    // rst_n alone, in mid-traffic, while the first groups are decoded
    for (int p = 0; p < NP; p++) begin
      stage_new(p, 2);
      stage_errors_std();
      stage_emit(g);
      if (p == 0) begin
        first0 = g;
      end
    end
    while (g_arr_n[0][first0 & (RING - 1)] < 4) begin
      wait_clk(8);
    end
    wait_clk(200);
    #0.29;
    rst_n = 1'b0;
    note("rst_n asserted in mid-traffic");
    for (int p = 0; p < NP; p++) begin
      chk_ignore[p] = 1'b1;
    end
    wait_clk(4);
    for (int p = 0; p < NP; p++) begin
      quiet[p] = 1'b1;
      expq[p].delete();
      chk_idx[p] = 0;
      for (int l = 0; l < 4; l++) begin
        txq[4 * p + l].delete();
        mkq[4 * p + l].delete();
        mk_pos[4 * p + l].delete();
        mk_id[4 * p + l].delete();
      end
    end
    exp_clear_counts();

    core_down_wait("rst_n");
    reg_refused(1'b0, A_CTRL, 32'h0, 4'h0, 3'b001, 1'b1, "CTRL read in core reset");
    reg_refused(1'b0, count_addr(3, C_CORR), 32'h0, 4'h0, 3'b001, 1'b1, "COUNT read in core reset");
    reg_refused(1'b1, A_SNAPSHOT, 32'h1, 4'hF, 3'b001, 1'b1, "SNAPSHOT write in core reset");
    reg_refused(1'b1, A_CTRL, ctrl, 4'hF, 3'b001, 1'b1, "CTRL write in core reset");
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    reg_expect(A_STATUS, 32'h0, 32'h100, "STATUS.CORE_READY in core reset");
    reg_expect(A_IRQ_STATUS, kept, 32'hFFFF_FFFF, "IRQ_STATUS in core reset");

    @(posedge pclk);
    #3.3;
    rst_n = 1'b1;
    note("rst_n released");
    apb_access(1'b0, A_CTRL, 32'h0, 4'h0, 3'b001, data, err, waits);
    if (!err && (data & CTRL_MASK) != CTRL_RESET) begin
      fail($sformatf("first access after rst_n: CTRL reads %08h", data));
    end
    if (err && waits != 0) begin
      fail("first access after rst_n: refused with wait states");
    end
    note($sformatf("first CTRL read after rst_n ended with slverr %0b", err));
    core_ready_wait("after rst_n");
    for (int p = 0; p < NP; p++) begin
      quiet[p] = 1'b0;
      chk_ignore[p] = 1'b0;
      hold_v[p] = 1'b0;
    end
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after rst_n");
    reg_expect(A_IRQ_STATUS, kept, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
    reg_expect(A_IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_n");
    if (!irq) begin
      fail("irq fell with rst_n");
    end
    for (int p = 0; p < NP; p++) begin
      for (int k = 0; k < 8; k++) begin
        reg_expect(count_addr(p, k), 32'h0, 32'hFFFF_FFFF, "COUNT after rst_n");
      end
    end

    // traffic again once the ports are enabled
    reg_write(A_CTRL, ctrl);
    wait_clk(200);
    for (int p = 0; p < NP; p++) begin
      stage_new(p, 1);
      stage_errors_std();
      stage_emit(g);
    end
    wait_idle("after rst_n");
    checkpoint("after rst_n", 1'b1);
  endtask

  // ===========================================================================
  // Run 3: one port's reset against the decoder's phases
  // ===========================================================================

  // The grant is not visible, so its time is found from the ports. In every
  // slot the target port's codewords arrive one word before the others and
  // are granted first. Each of its codewords granted before the reset still
  // takes a decoder interval, so the other ports' last group moves by 64
  // cycles per codeword that the reset removed from the queue. That gives,
  // for each trial, how many of the target's codewords were granted and so
  // bounds the delay c from arrival to the first grant. The reset is timed
  // by moving the target's arrival, within a few cycles, to the pclk edge
  // that applies it; the delay from that edge, counted from the first pclk
  // edge after the write starts, is measured once on a streaming port and holds to a
  // cycle. The packet that follows a target's trial would arrive while the
  // target is in reset and be lost, so the previous target stays silent
  // for a slot, and the four other ports carry traffic.

  localparam int PR_TRIALS = 10;

  int     pr_lat;
  real    pr_launch;
  bit     pr_done;
  int     pr_base;
  int     pr_c_lo;
  int     pr_c_hi;

  // A hold of -1 clears CTRL.PORT_RST in the very next write and then reads
  // STATUS at once: with a codeword of the port granted shortly before the
  // reset took effect, the port must still be held by then (pr_busy_until)
  longint pr_busy_until;

  task automatic port_reset_pulse(int t, logic [31:0] ctrl, int hold);
    logic [31:0] status;
    int          polls;
    longint      read_at;
    rs_mode[t]    = 1;
    rs_start[t]   = cyc;
    rs_release[t] = -1;
    reg_write(A_CTRL, ctrl | (32'h100 << t));
    pr_launch = apb_launch;
    rs_mode[t] = 2;
    if (hold < 0) begin
      reg_write(A_CTRL, ctrl);
      reg_read(A_STATUS, status);
      read_at = edge_after(apb_launch);
      if (read_at >= pr_busy_until) begin
        fail($sformatf("bench: STATUS read for port %0d came %0d cycles too late to judge the release",
                       t, read_at - pr_busy_until));
      end else if (!status[t]) begin
        fail($sformatf("port %0d left reset before the codeword granted to it left the decoder (STATUS read %0d cycles before its earliest retirement)",
                       t, pr_busy_until - read_at));
      end
      note($sformatf("port %0d: STATUS read %0d cycles after the reset, PORT_IN_RESET %0b, %0d cycles before the earliest retirement",
                     t, read_at - edge_after(pr_launch + 10.0), status[t], pr_busy_until - read_at));
    end else begin
      wait_clk(6);
      quiet[t] = 1'b1;
      reg_read(A_STATUS, status);
      if (!status[t]) begin
        fail($sformatf("STATUS.PORT_IN_RESET[%0d] is clear while CTRL.PORT_RST[%0d] is set", t, t));
      end
      repeat (hold) @(posedge pclk);
      quiet[t] = 1'b0;
      reg_write(A_CTRL, ctrl);
    end
    polls = 0;
    do begin
      reg_read(A_STATUS, status);
      polls++;
    end while (status[t] && polls < 100);
    if (status[t]) begin
      fail($sformatf("port %0d never left reset", t));
    end
    rs_release[t] = cyc;
  endtask

  task automatic reset_trial(input int t, input longint n, input logic [31:0] ctrl, input int hold);
    if (pclk_time(n - 1) < $realtime) begin
      fail("bench: reset trial planned too late");
    end
    while ($realtime < pclk_time(n - 1) - 0.01) begin
      @(posedge pclk);
    end
    port_reset_pulse(t, ctrl, hold);
    if (pr_launch < pclk_time(n) - 0.01 || pr_launch > pclk_time(n) + 0.01) begin
      fail($sformatf("bench: reset launched at %0.3f ns, planned %0.3f ns", pr_launch, pclk_time(n)));
    end
    pr_done = 1'b1;
  endtask

  function automatic longint slot_arrival(int t, int shift);
    longint arrival;
    longint when;
    arrival = -1;
    for (int l = 0; l < 4; l++) begin
      when = predict_edge(4 * t + l, 263, shift);
      if (when > arrival) begin
        arrival = when;
      end
    end
    return arrival;
  endfunction

  // One slot: the target first, every other port one word later, and the
  // previous target silent
  task automatic push_slot(input int t, input int shift, input int silent, output int gids [NP]);
    for (int p = 0; p < NP; p++) begin
      gids[p] = -1;
      if (p == silent) begin
        push_commas(p, 270);
        continue;
      end
      stage_new(p, 1);
      stage_errors_std();
      if (p == t) begin
        stage_codeword(0, 0);
        stage_errors(0, 0, 8, 1'b1);
        so_phase = shift;
        so_gap = 6;
      end else begin
        so_lead = 2;
        so_gap = 4;
      end
      stage_emit(gids[p]);
    end
  endtask

  function automatic int pr_estimate();
    if (pr_c_lo <= -1000 && pr_c_hi >= 1000) begin
      return 32;
    end
    if (pr_c_lo <= -1000) begin
      return pr_c_hi - 8;
    end
    if (pr_c_hi >= 1000) begin
      return pr_c_lo + 8;
    end
    return (pr_c_lo + pr_c_hi + 1) / 2;
  endfunction

  // Trials 0 to 4 aim at the grant with the estimate of c at the time, so
  // that they bound c and land just before it (the codewords still queued)
  // or just after it; the rest aim at the named phases. Word w of a stream
  // leaves the bank about 7 + w cycles after its grant. The target moves
  // over every port, and trials 5 and 7 clear the reset in the next write.
  localparam int PR_TARGET [PR_TRIALS] = '{3, 0, 3, 0, 3, 5, 1, 2, 4, 0};

  function automatic int pr_hold(int i);
    return (i == 5 || i == 7) ? -1 : 10;
  endfunction

  // A codeword stays in the decoder until the scan of its 255 positions,
  // four a cycle, has ended after its last word: at least 6 + 63 + 64
  // cycles from its grant. The latest grant that surely came before the
  // reset keeps the port held until then. The effect is counted at the
  // partition, so the grant must lead it by a few cycles to beat the hold.
  function automatic longint pr_busy(longint arrival, longint effect);
    longint busy;
    busy = -1;
    if (pr_c_lo <= -1000 || pr_c_hi >= 1000) begin
      return busy;
    end
    for (int k = 0; k < 4; k++) begin
      if (arrival + pr_c_hi + 64 * k + 3 <= effect) begin
        busy = arrival + pr_c_lo + 1 + 64 * k + 133;
      end
    end
    return busy;
  endfunction

  function automatic string pr_label(int i);
    case (i)
      0, 1, 2, 3, 4: return "at the grant";
      5:             return "stream word 1";
      6:             return "stream word 30";
      7:             return "stream word 63";
      8:             return "key equation";
      default:       return "correction release";
    endcase
  endfunction

  function automatic int pr_offset(int i);
    case (i)
      0, 1, 2, 3, 4: return 0;
      5:             return 8;
      6:             return 37;
      7:             return 70;
      8:             return 130;
      default:       return 225;
    endcase
  endfunction

  // Bounds c from a finished trial, once the other ports' groups are out
  function automatic bit pr_result(int trial, int t, longint arrival, longint effect, int gids [NP], output int ng);
    longint f;
    int     x;
    f = -1;
    for (int p = 0; p < NP; p++) begin
      if (p == t || gids[p] < 0) begin
        continue;
      end
      if (g_first[p][gids[p] & (RING - 1)] < 0) begin
        return 1'b0;
      end
      if (g_first[p][gids[p] & (RING - 1)] > f) begin
        f = g_first[p][gids[p] & (RING - 1)];
      end
    end
    if (g_arr[t][gids[t] & (RING - 1)] != arrival) begin
      fail($sformatf("bench: arrival predicted at %0d, seen at %0d", arrival, g_arr[t][gids[t] & (RING - 1)]));
    end

    // four other ports, taken one codeword each in turn: 15 grants to the last group
    ng = int'($floor(real'(f - arrival - pr_base - 64 * 15) / 64.0 + 0.5));
    if (ng < 0 || ng > 4) begin
      fail($sformatf("trial %0d: other ports' last group started %0d cycles after the target arrived, base %0d",
                     trial, f - arrival, pr_base));
      ng = ng < 0 ? 0 : 4;
    end
    // the reset's cycle is known to one cycle either way
    x = int'(effect - arrival);
    if (ng == 0) begin
      if (x - 1 > pr_c_lo) begin
        pr_c_lo = x - 1;
      end
    end else begin
      if (x + 1 - 64 * (ng - 1) < pr_c_hi) begin
        pr_c_hi = x + 1 - 64 * (ng - 1);
      end
      if (ng < 4 && x - 1 - 64 * ng > pr_c_lo) begin
        pr_c_lo = x - 1 - 64 * ng;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_port_reset();
    logic [31:0] ctrl;
    int          gids [NP];
    int          tr_gids [PR_TRIALS][NP];
    int          tr_t [PR_TRIALS];
    longint      tr_arrival [PR_TRIALS];
    longint      tr_effect [PR_TRIALS];
    int          tr_ng [PR_TRIALS];
    int          t;
    int          x;
    int          shift;
    int          best;
    int          c_est;
    int          next_result;
    longint      arrival;
    longint      target;
    longint      n;
    longint      n_best;
    longint      effect;
    longint      f;
    longint      wait_start;

    watchdog = 48000;
    lanes_setup(0);
    ctrl = ctrl_value(6'h3F, 6'h00, 4);
    bring_up(ctrl);
    wait_clk(300);

    // slot 0: port 0 is reset while it streams, which measures the delay
    // from an APB launch to the partition's reset
    arrival = slot_arrival(0, 0);
    push_slot(0, 0, -1, gids);
    while (g_first[0][gids[0] & (RING - 1)] < 0) begin
      wait_clk(1);
    end
    wait_clk(20);
    port_reset_pulse(0, ctrl, 10);
    pr_lat = int'(last_xfer[0] + 1 - edge_after(pr_launch + 10.0));
    wait_start = cyc;
    f = -1;
    for (int p = 1; p < NP; p++) begin
      while (g_first[p][gids[p] & (RING - 1)] < 0 && cyc < wait_start + 3000) begin
        wait_clk(4);
      end
      if (g_first[p][gids[p] & (RING - 1)] > f) begin
        f = g_first[p][gids[p] & (RING - 1)];
      end
    end
    if (g_arr[0][gids[0] & (RING - 1)] != arrival) begin
      fail($sformatf("bench: arrival predicted at %0d, seen at %0d", arrival, g_arr[0][gids[0] & (RING - 1)]));
    end

    // With the target's four codewords first and five ports after it, taken
    // one codeword per port in turn, the last group of the others waits for
    // 4 + 19 grants. pr_base is then the delay from arrival to the first
    // grant plus the delay from a lane 3 grant to its group's first word.
    pr_base = int'(f - arrival) - 64 * 23;
    note($sformatf("APB write to partition reset %0d cycles; arrival to first grant plus lane 3 grant to first word %0d cycles",
                   pr_lat, pr_base));

    // trials, each planned from the results that are in by then
    pr_c_lo = -1000;
    pr_c_hi = 1000;
    next_result = 0;
    pr_done = 1'b1;
    for (int trial = 0; trial < PR_TRIALS; trial++) begin
      t = PR_TARGET[trial];
      while (next_result < trial && pr_result(next_result, tr_t[next_result], tr_arrival[next_result],
                                              tr_effect[next_result], tr_gids[next_result], tr_ng[next_result])) begin
        next_result++;
      end
      c_est = pr_estimate();
      if (trial == 1 && pr_c_lo <= -1000 && pr_c_hi >= 1000) begin
        c_est = 48;
      end
      x = c_est + pr_offset(trial);

      // choose the pclk edge, then move the target's arrival onto it
      arrival = slot_arrival(t, 0);
      target = arrival + x;
      n = pclk_after(edge_time(target - pr_lat)) - 2;
      best = 1 << 30;
      n_best = n;
      for (longint m = n; m < n + 4; m++) begin
        effect = edge_after(pclk_time(m + 1)) + pr_lat;
        if ((effect - target) * (effect - target) < longint'(best)) begin
          best = int'((effect - target) * (effect - target));
          n_best = m;
        end
      end
      effect = edge_after(pclk_time(n_best + 1)) + pr_lat;
      shift = int'(effect - target);
      arrival = slot_arrival(t, shift);
      push_slot(t, shift, trial == 0 ? 0 : PR_TARGET[trial - 1], tr_gids[trial]);
      tr_t[trial] = t;
      tr_arrival[trial] = arrival;
      tr_effect[trial] = effect;
      if (verbose) begin
        note($sformatf("trial %0d: port %0d arrives at %0d, reset planned %0d cycles later at pclk edge %0d",
                       trial, t, arrival, x, n_best));
      end
      while (!pr_done) begin
        wait_clk(4);
      end
      pr_busy_until = pr_busy(arrival, effect);
      if (pr_hold(trial) < 0 && pr_busy_until < 0) begin
        fail($sformatf("bench: trial %0d has no grant known to precede its reset", trial));
      end
      pr_done = 1'b0;
      fork
        reset_trial(t, n_best, ctrl, pr_hold(trial));
      join_none

      // the next slot is queued while this one's packets are still going out
      wait_until_cycle(arrival - 150);
    end

    // one more slot, once the last target is out of reset, for its recovery
    while (!pr_done) begin
      wait_clk(4);
    end
    push_slot(PR_TARGET[PR_TRIALS - 1], 0, -1, gids);
    wait_idle("port reset");
    for (int i = next_result; i < PR_TRIALS; i++) begin
      if (!pr_result(i, tr_t[i], tr_arrival[i], tr_effect[i], tr_gids[i], tr_ng[i])) begin
        fail($sformatf("trial %0d: the other ports' groups never came out", i));
      end
    end
    if (pr_c_lo + 1 > pr_c_hi) begin
      fail($sformatf("grant delay bounds cross: %0d..%0d", pr_c_lo + 1, pr_c_hi));
    end
    note($sformatf("arrival to first grant: %0d to %0d cycles", pr_c_lo + 1, pr_c_hi));
    c_est = pr_estimate();
    for (int i = 0; i < PR_TRIALS; i++) begin
      x = int'(tr_effect[i] - tr_arrival[i]);
      if (tr_ng[i] == 0) begin
        note($sformatf("trial %0d (%s): port %0d reset %0d cycles after arrival, %0d before its first grant",
                       i, pr_label(i), tr_t[i], x, c_est - x));
      end else begin
        note($sformatf("trial %0d (%s): port %0d reset %0d cycles after arrival, %0d after the grant of its lane %0d",
                       i, pr_label(i), tr_t[i], x, x - c_est - 64 * (tr_ng[i] - 1), tr_ng[i] - 1));
      end
    end
    checkpoint("port reset", 1'b1);
  endtask

  // ===========================================================================
  // Run 4: decoding and line errors
  // ===========================================================================

  task automatic test_errors_decode();
    int g;
    int picks [4];

    watchdog = 25000;
    lanes_setup(1);
    bring_up(ctrl_value(6'h3F, 6'h00, 4));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(300);
    if (!rs_cases_ok) begin
      fail("tests/cases/rs_cases.mem could not be read");
    end

    // every reference case, clean, corrected and uncorrectable
    for (int pp = 0; pp < 2; pp++) begin
      stage_new(pp, 4);
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
          stage_case(l, k, 16 * pp + 4 * k + l);
        end
      end
      stage_emit(g);

      // Case 15, the ten-symbol pattern that only the omega test rejects, is
      // lane 3 of group 3. Fault 9 expects it corrected, to see the check fail.
      if (fault == 9 && pp == 0) begin
        g_err[0][(g + 3) & (RING - 1)] = 1'b0;
      end
    end

    // pad and symbol-0 positions
    stage_new(2, 2);
    picks = '{0, 1, 253, 254};
    for (int l = 0; l < 4; l++) begin
      stage_error_at(l, 0, picks[l]);
    end
    stage_error_at(0, 1, 0);
    stage_error_at(0, 1, 254);
    for (int j = 40; j < 240; j = j + 40) begin
      stage_error_at(0, 1, j);
    end
    stage_error_at(0, 1, 251);
    for (int l = 0; l < 4; l++) begin
      stage_error_at(1, 1, picks[l]);
    end
    for (int j = 239; j < 255; j = j + 2) begin
      stage_error_at(2, 1, j);
    end
    for (int j = 248; j < 255; j++) begin
      stage_error_at(3, 1, j);
    end
    stage_error_at(3, 1, 0);
    stage_emit(g);

    // 8b/10b code and disparity errors inside packets
    stage_new(3, 2);
    stage_disp(1, 0, 11, 37, 5);
    st_line = (st_line & 32'hFF00) | int'(disp_byte());
    st_hkind[3][2] = S_DISP;
    st_kind[0][0][10] = S_CODE;
    st_kind[0][0][50] = S_CODE;
    st_kind[0][0][100] = S_CODE;
    st_kind[0][1][20] = S_CODE;
    st_kind[0][1][22] = S_CODE;
    st_kind[2][1][77] = S_KSYM;
    stage_errors(2, 1, 3, 1'b0);
    stage_emit(g);
    push_commas(3, 10);
    idle_code_errors(3, 1, 1);
    exp_add(3, C_CODE, 1, 1);
    push_commas(3, 10);

    // random backpressure on port 4
    rdy_mode[4] = 1;
    rdy_pct[4] = 45;
    stage_new(4, 3);
    stage_errors_std();
    stage_emit(g);

    // header lost to a code error in H1 on every lane, then a good packet
    stage_new(5, 1);
    so_hdr = 5;
    so_gap = 20;
    stage_emit(g);
    stage_new(5, 1);
    stage_errors_std();
    stage_emit(g);

    wait_idle("decode errors");
    rdy_mode[4] = 0;
    checkpoint("decode errors", 1'b1);
  endtask

  task automatic test_errors_line();
    int g;

    watchdog = 30000;
    lanes_setup(1);
    bring_up(ctrl_value(6'h3F, 6'h00, 3));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(300);

    // loss of lock in the first group of three, then a good packet
    stage_new(0, 3);
    so_lol_lane  = 2;
    so_lol_group = 0;
    so_lol_sym   = 40;
    so_lol_len   = 2 * cur_limit + 8;
    so_gap       = 10;
    stage_emit(g);
    stage_new(0, 1);
    stage_errors_std();
    stage_emit(g);

    // header errors, each followed by a pause
    for (int h = 1; h <= 6; h++) begin
      if (h == 5) begin
        continue;
      end
      stage_new(1, 1);
      so_hdr = h;
      so_gap = 40;
      stage_emit(g);
    end
    stage_new(1, 1);
    stage_errors_std();
    stage_emit(g);

    // skew: 20 symbols pass, 26 give a skew error
    stage_new(2, 1);
    stage_errors_std();
    so_skew_lane = 3;
    so_skew = 20;
    stage_emit(g);
    stage_new(2, 2);
    so_skew_lane = 1;
    so_skew = 26;
    so_skew_lost = 1'b1;
    so_gap = 10;
    stage_emit(g);
    stage_new(2, 1);
    stage_errors_std();
    stage_emit(g);

    // PHY spacing of 17, 19 and mixed
    stage_new(3, 1);
    stage_errors_std();
    so_space = 1;
    stage_emit(g);
    stage_new(3, 1);
    stage_errors_std();
    so_space = 2;
    stage_emit(g);
    stage_new(3, 1);
    stage_errors_std();
    so_space = 3;
    stage_emit(g);
    push_space(3, 0);

    // lock loss while idle, then a good packet
    push_commas(4, 20);
    idle_lock_loss(4, 0, 2 * cur_limit + 8);
    stage_new(4, 1);
    stage_errors_std();
    stage_emit(g);

    // invalid groups in cur_limit - 1 words in a row keep lock; in cur_limit
    // words they lose it
    push_commas(5, 20);
    idle_error_run(5, 2, cur_limit - 1);
    exp_add(5, C_CODE, cur_limit - 1, cur_limit - 1);
    idle_error_run(5, 3, cur_limit);
    exp_add(5, C_CODE, cur_limit, cur_limit);
    exp_add(5, C_LOCK, 1, 1);
    stage_new(5, 1);
    stage_errors_std();
    stage_emit(g);

    wait_idle("line errors", 20000);
    checkpoint("line errors", 1'b1);
  endtask

  // ===========================================================================
  // Run 5: ISP backpressure and overflow
  // ===========================================================================

  // Ready is held low until four groups fill the slots of every port, and
  // released around the cycle at which the slot of the first group must be
  // free for the fifth. Ports are staggered by 34 symbols so that each
  // decodes its own codewords alone and all see the same timing, and the six
  // ports are released at six consecutive cycles that end at ovf_base
  // cycles before the fifth group's first symbol. Both outcomes must occur.
  // ovf_base was found with a coarse pass on this design; when the window
  // misses, a second pass with an 8-cycle step shows where it should be.

  int ovf_base;

  task automatic overflow_pass(input int pass, input int offset [NP], output bit lost [NP]);
    int     g;
    int     b [NP];
    longint b0 [NP];
    for (int p = 0; p < NP; p++) begin
      rdy_mode[p] = 2;
      rdy_at[p] = 64'd1 << 60;
    end
    // clean codewords, so that no correction write moves the drain
    for (int p = 0; p < NP; p++) begin
      stage_new(p, 4);
      so_lead = 34 * p;
      so_gap = 28;
      stage_emit(g);
      b0[p] = -1;
      for (int l = 0; l < 4; l++) begin
        if (predict_edge(4 * p + l, 9, 0) > b0[p]) begin
          b0[p] = predict_edge(4 * p + l, 9, 0);
        end
      end
      stage_new(p, 1);
      so_may[0] = 1'b1;
      so_gap = 4 + 34 * (NP - 1 - p);
      stage_emit(b[p]);
      rdy_at[p] = b0[p] + offset[p];
    end
    wait_idle($sformatf("overflow pass %0d", pass), 30000);
    for (int p = 0; p < NP; p++) begin
      lost[p] = g_fate[p][b[p] & (RING - 1)] == 2;
      if (g_fate[p][b[p] & (RING - 1)] == 0) begin
        fail($sformatf("overflow pass %0d: port %0d's fifth group was neither sent nor reported", pass, p));
      end
      note($sformatf("overflow pass %0d: port %0d released %0d cycles from the fifth group, %s", pass, p,
                     offset[p], lost[p] ? "one group dropped" : "no drop"));
    end
    checkpoint($sformatf("overflow pass %0d", pass), 1'b1);
  endtask

  task automatic test_overflow();
    int offset [NP];
    bit lost [NP];
    int g;
    int drops;

    watchdog = 36000;
    ovf_base = -743;
    void'($value$plusargs("ovf_base=%d", ovf_base));
    lanes_setup(0);
    bring_up(ctrl_value(6'h3F, 6'h00, 4));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(300);

    for (int p = 0; p < NP; p++) begin
      offset[p] = ovf_base - (NP - 1) + p;
    end
    overflow_pass(0, offset, lost);
    drops = 0;
    for (int p = 0; p < NP; p++) begin
      drops = drops + int'(lost[p]);
    end
    if (drops == 0 || drops == NP) begin
      fail($sformatf("overflow: releases %0d to %0d cycles from the fifth group all gave %s, the window misses the slot boundary",
                     offset[0], offset[NP - 1], drops == 0 ? "no drop" : "a drop"));
      for (int p = 0; p < NP; p++) begin
        offset[p] = drops == 0 ? ovf_base + 8 * (p + 1) : ovf_base - 8 * (NP - p) - (NP - 1);
      end
      overflow_pass(1, offset, lost);
    end
    for (int p = 0; p < NP; p++) begin
      rdy_mode[p] = 0;
    end

    // loss of lock on one lane in the last codeword of a packet
    stage_new(0, 2);
    stage_errors_std();
    so_lol_lane  = 1;
    so_lol_group = 1;
    so_lol_sym   = 100;
    so_lol_len   = 2 * cur_limit + 8;
    stage_emit(g);
    stage_new(0, 1);
    stage_errors_std();
    stage_emit(g);
    for (int p = 1; p < NP; p++) begin
      stage_new(p, 2);
      stage_errors_std();
      stage_emit(g);
    end
    wait_idle("lock loss in the last codeword");
    checkpoint("lock loss in the last codeword", 1'b1);
  endtask

  // ===========================================================================
  // Run 6: registers, counters and interrupt
  // ===========================================================================

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [11:0] unmapped [8];
    bit          err;
    int          waits;
    int          g;
    int          total;
    int          sum;
    int          kept;
    int          cleared;
    real         t0;

    watchdog = 40000;
    lanes_setup(0);
    core_ready_wait("apb");
    chk_on = 1'b1;

    // identification and reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_access(1'b0, A_ID, 32'h0, 4'h0, 3'b000, data, err, waits);
    if (err || data != ID_VALUE) begin
      fail($sformatf("unprivileged ID read: %08h, slverr %0b", data, err));
    end
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL reset value");
    reg_expect(A_STATUS, 32'h100, 32'h33F, "STATUS reset value");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    reg_expect(A_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, "SNAPSHOT read");
    for (int p = 0; p < NP; p++) begin
      for (int k = 0; k < 8; k++) begin
        reg_expect(count_addr(p, k), 32'h0, 32'hFFFF_FFFF, "COUNT reset value");
      end
    end

    // read-only, unmapped and unprivileged accesses change nothing
    reg_refused(1'b1, A_ID, 32'h1234_5678, 4'hF, 3'b001, 1'b0, "ID write");
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_refused(1'b1, A_STATUS, 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b0, "STATUS write");
    reg_expect(A_STATUS, 32'h100, 32'h33F, "STATUS after write");
    reg_refused(1'b1, count_addr(2, C_DROP), 32'h0000_1234, 4'hF, 3'b001, 1'b0, "COUNT write");
    reg_expect(count_addr(2, C_DROP), 32'h0, 32'hFFFF_FFFF, "COUNT after write");
    unmapped = '{12'h004, 12'h01C, 12'h020, 12'h0FC, 12'h1C0, 12'h1FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_refused(1'b0, unmapped[i], 32'h0, 4'h0, 3'b001, 1'b0, "unmapped read");
      reg_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b0, "unmapped write");
    end
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after unmapped writes");
    reg_refused(1'b1, A_CTRL, ctrl_value(6'h3F, 6'h00, 5), 4'hF, 3'b000, 1'b0, "unprivileged CTRL write");
    reg_refused(1'b1, A_IRQ_ENABLE, IRQ_MASK, 4'hF, 3'b110, 1'b0, "unprivileged IRQ_ENABLE write");
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after unprivileged write");
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unprivileged write");

    // privileged writes with protection bits 1 and 2 set, and byte strobes
    apb_access(1'b1, A_CTRL, ctrl_value(6'h3F, 6'h00, 5), 4'hF, 3'b111, data, err, waits);
    if (err) begin
      fail("privileged CTRL write with apb_prot 111 failed");
    end
    reg_expect(A_CTRL, ctrl_value(6'h3F, 6'h00, 5), CTRL_MASK, "CTRL full write");
    apb_access(1'b1, A_CTRL, 32'hFFFF_FF15, 4'b0001, 3'b001, data, err, waits);
    reg_expect(A_CTRL, ctrl_value(6'h15, 6'h00, 5), CTRL_MASK, "CTRL byte 0 write");
    apb_access(1'b1, A_CTRL, 32'hFFFA_FFFF, 4'b0100, 3'b001, data, err, waits);
    reg_expect(A_CTRL, ctrl_value(6'h15, 6'h00, 2), CTRL_MASK, "CTRL byte 2 write");
    apb_access(1'b1, A_CTRL, 32'h0000_0000, 4'b0000, 3'b001, data, err, waits);
    reg_expect(A_CTRL, ctrl_value(6'h15, 6'h00, 2), CTRL_MASK, "CTRL write without strobes");
    apb_access(1'b1, A_CTRL, 32'h0000_0000, 4'b1000, 3'b001, data, err, waits);
    reg_expect(A_CTRL, ctrl_value(6'h15, 6'h00, 2), CTRL_MASK, "CTRL byte 3 write");
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    apb_access(1'b1, A_IRQ_ENABLE, 32'h0, 4'b0010, 3'b001, data, err, waits);
    reg_expect(A_IRQ_ENABLE, 32'h3FFF_00FF, 32'hFFFF_FFFF, "IRQ_ENABLE byte 1 write");
    apb_access(1'b1, A_IRQ_ENABLE, 32'h0, 4'b1000, 3'b001, data, err, waits);
    reg_expect(A_IRQ_ENABLE, 32'h00FF_00FF, 32'hFFFF_FFFF, "IRQ_ENABLE byte 3 write");

    // a port's reset bit and its status
    reg_write(A_CTRL, ctrl_value(6'h3F, 6'h04, 4));
    g = 0;
    do begin
      reg_read(A_STATUS, data);
      g++;
    end while (!data[2] && g < 20);
    if (data[5:0] != 6'h04) begin
      fail($sformatf("STATUS %08h with CTRL.PORT_RST 000100", data));
    end
    reg_write(A_CTRL, ctrl_value(6'h3F, 6'h00, 4));
    g = 0;
    do begin
      reg_read(A_STATUS, data);
      g++;
    end while (data[2] && g < 60);
    if (data[5:0] != 6'h00) begin
      fail($sformatf("STATUS %08h after CTRL.PORT_RST cleared", data));
    end
    cur_limit = 4;
    so_err_limit = 4;
    wait_clk(200);

    // one event class per port, to check the counter and interrupt maps
    reg_write(A_IRQ_ENABLE, 32'h0);
    stage_new(0, 2);
    stage_errors_std();
    so_lol_lane  = 1;
    so_lol_group = 1;
    so_lol_sym   = 60;
    so_lol_len   = 2 * cur_limit + 8;
    stage_emit(g);
    stage_new(1, 1);
    so_hdr = 1;
    so_gap = 30;
    stage_emit(g);
    stage_new(1, 1);
    so_hdr = 4;
    stage_emit(g);
    stage_new(2, 1);
    if (rs_cases_ok) begin
      stage_case(0, 0, 18);
    end else begin
      fail("tests/cases/rs_cases.mem could not be read");
    end
    stage_emit(g);
    stage_new(3, 1);
    stage_disp(1, 0, 20, 41, 5);
    st_kind[0][0][30] = S_CODE;
    st_kind[0][0][90] = S_CODE;
    st_kind[0][0][150] = S_CODE;
    stage_errors(2, 0, 3, 1'b0);
    stage_emit(g);
    push_commas(4, 10);
    idle_lock_loss(4, 2, 2 * cur_limit + 8);
    stage_new(5, 1);
    so_skew_lane = 0;
    so_skew = 26;
    so_skew_lost = 1'b1;
    stage_emit(g);
    wait_idle("counter map");
    reg_read(A_IRQ_STATUS, data);
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    reg_write(A_IRQ_ENABLE, 32'h0008_0000);
    repeat (4) @(posedge pclk);
    if (!irq) begin
      fail("irq low with an enabled IRQ_STATUS bit set");
    end
    apb_access(1'b1, A_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1011, 3'b001, data, err, waits);
    for (int p = 0; p < NP; p++) begin
      for (int c = 0; c < 5; c++) begin
        if ((6 * c + p) / 8 != 2) begin
          irq_lo[p][c] = 0;
          irq_hi[p][c] = 0;
        end
      end
    end
    reg_expect(A_IRQ_STATUS, 32'h0009_0000, 32'h00FF_0000, "IRQ_STATUS after a write without byte 2");
    reg_refused(1'b1, A_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, 3'b000, 1'b0, "unprivileged IRQ_STATUS write");
    reg_expect(A_IRQ_STATUS, 32'h0008_0000, 32'h0008_0000, "IRQ_STATUS after an unprivileged write");
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    checkpoint("counter map", 1'b0);

    // snapshot without clear keeps counting, with clear starts again
    stage_new(3, 1);
    stage_disp(0, 0, 100, 3, 2);
    stage_emit(g);
    wait_idle("second snapshot");
    checkpoint("cumulative snapshot", 1'b0);
    checkpoint("snapshot with clear", 1'b1);
    checkpoint("snapshot after clear", 1'b0);

    // snapshot and clear while events arrive: none may be lost
    stage_new(4, 1);
    stage_disp(1, 0, 2, 4, 59);
    total = 59;
    stage_emit(g);
    exp_lo[4][C_DISP] = 0;
    exp_hi[4][C_DISP] = 0;
    sum = 0;
    while (g_arr_n[4][g & (RING - 1)] < 1) begin
      for (int i = 0; i < 3; i++) begin
        wait_clk(300 + 97 * i);
        reg_write(A_SNAPSHOT, 32'h3);
        reg_read(count_addr(4, C_DISP), data);
        sum = sum + int'(data[15:0]);
      end
    end
    wait_idle("snapshot under load");
    reg_write(A_SNAPSHOT, 32'h3);
    reg_read(count_addr(4, C_DISP), data);
    sum = sum + int'(data[15:0]);
    if (sum != total) begin
      fail($sformatf("snapshots with clear under load add up to %0d disparity errors, %0d were sent", sum, total));
    end
    exp_clear_counts();

    // IRQ_STATUS write and a new event near the same pclk cycle: the bit
    // must either stay set or have raised irq before it was cleared
    kept = 0;
    cleared = 0;
    reg_write(A_IRQ_ENABLE, 32'h0010_0000);
    for (int i = 0; i < 16; i++) begin
      push_commas(2, 4);
      stage_new(2, 1);
      so_hdr = 4;
      stage_emit(g);
      while (pkt_n[2][g_pkt[2][g & (RING - 1)] & (RING - 1)] < 4) begin
        wait_clk(1);
      end
      t0 = $realtime;
      repeat (32 + 5 * i) #0.5;
      apb_access(1'b1, A_IRQ_STATUS, 32'h0010_0000, 4'hF, 3'b001, data, err, waits);
      while (expq[2].size() > 0) begin
        wait_clk(4);
      end
      repeat (12) @(posedge pclk);
      reg_read(A_IRQ_STATUS, data);
      if (data[20]) begin
        kept++;
        reg_write(A_IRQ_STATUS, 32'h0010_0000);
      end else begin
        cleared++;
        if (irq_high_t < t0) begin
          fail($sformatf("interrupt race %0d: header error event lost to an IRQ_STATUS write", i));
        end
      end
      exp_clear_irq();
    end
    note($sformatf("interrupt race: bit kept %0d times, set and cleared %0d times", kept, cleared));
    if (kept == 0 || cleared == 0) begin
      fail("interrupt race: the IRQ_STATUS writes did not straddle the event");
    end
    exp_clear_counts();
    reg_write(A_SNAPSHOT, 32'h3);

    // accesses while the core is in reset
    #1.13;
    rst_n = 1'b0;
    for (int p = 0; p < NP; p++) begin
      chk_ignore[p] = 1'b1;
    end
    wait_clk(20);
    core_down_wait("rst_n");
    reg_refused(1'b0, A_CTRL, 32'h0, 4'h0, 3'b001, 1'b1, "CTRL read in core reset");
    reg_refused(1'b0, count_addr(1, C_HDR), 32'h0, 4'h0, 3'b001, 1'b1, "COUNT read in core reset");
    reg_refused(1'b1, A_SNAPSHOT, 32'h3, 4'hF, 3'b001, 1'b1, "SNAPSHOT write in core reset");
    reg_refused(1'b1, A_CTRL, 32'h3F, 4'hF, 3'b001, 1'b1, "CTRL write in core reset");
    reg_expect(A_STATUS, 32'h0, 32'h100, "STATUS.CORE_READY in core reset");
    reg_expect(A_IRQ_ENABLE, 32'h0010_0000, 32'hFFFF_FFFF, "IRQ_ENABLE in core reset");
    rst_n = 1'b1;
    core_ready_wait("apb after reset");
    for (int p = 0; p < NP; p++) begin
      chk_ignore[p] = 1'b0;
    end

    // rst_n during a CTRL write's handshake
    ctrl = ctrl_value(6'h3F, 6'h00, 4);
    fork
      begin
        apb_access(1'b1, A_CTRL, ctrl, 4'hF, 3'b001, data, err, waits);
        if (!err) begin
          fail("CTRL write cut by rst_n completed without apb_slverr");
        end
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.7;
        rst_n = 1'b0;
      end
    join
    wait_clk(20);
    rst_n = 1'b1;
    core_ready_wait("apb after the cut write");
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after the cut write");
  endtask

  // ===========================================================================
  // Run 7: lane front ends and deskew on every port and lane
  // ===========================================================================

  // The four lanes of a port share one bit offset and one word phase, so
  // that a symbol sent at one stream position on two lanes is pushed into
  // their deskew FIFOs in the same cycle.

  // In the flush trial one lane is late by 29 symbols and d cycles. The
  // other lanes push their 24th entry (DATA 21, 29 symbols after DESKEW) in
  // the cycle the late lane would push its DESKEW at d = 0. From the next
  // cycle those FIFOs hold 24 entries while the late one is empty, which is
  // the skew error. At d = 0 the late DESKEW is already in, the reader takes
  // the DESKEW set and the skew error follows in the header search: one
  // error. At d = 1 the DESKEW is pushed in the cycle of the flush and is
  // kept, so it waits at the head of its FIFO until that FIFO reaches 24
  // entries while the others, which discard their data, are empty: a second
  // skew error, and a second drop word with both marks.

  // 72 words give 288 events a port, which sets bit 8 of three counters
  localparam int LN_FLOOD_WORDS = 72;

  task automatic lanes_skew_packet(input int p, input int late, input int skew, input int delay,
                                   input bit lost, output int first);
    stage_new(p, 1);
    if (!lost) begin
      stage_errors_std();
    end
    so_skew_lane  = late;
    so_skew       = skew;
    so_skew_delay = delay;
    so_skew_lost  = lost;
    so_skew_twice = lost && delay > 0;
    so_gap        = 8;
    stage_emit(first);
  endtask

  task automatic test_lanes();
    int g;
    int b [NP];

    watchdog = 40000;
    lanes_setup(2);
    bring_up(ctrl_value(6'h3F, 6'h00, 4));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(200);

    // invalid groups of every kind on both decoders of every lane
    for (int p = 0; p < NP; p++) begin
      bad_groups(p);
    end
    wait_idle("invalid groups", 3000);

    // relock at each of the 20 window offsets, then floods of lock losses
    // and disparity errors that carry three counters past 255
    reg_write(A_CTRL, ctrl_value(6'h3F, 6'h00, 1));
    cur_limit = 1;
    so_err_limit = 1;

    // A time step holds only about a hundred hand-overs to the operation
    // process, so the queueing loops below let a cycle pass now and then
    for (int target = 0; target < 20; target++) begin
      for (int p = 0; p < NP; p++) begin
        relock(p, target);
      end
      wait_clk(1);
    end
    for (int p = 0; p < NP; p++) begin
      flood(p, 0, LN_FLOOD_WORDS);
      flood(p, 1, LN_FLOOD_WORDS);
      push_commas(p, 10);
      wait_clk(1);
    end
    wait_idle("relock and floods", 8000);
    checkpoint("relock and floods", 1'b1);

    // Packets go with ERR_LIMIT 4. With 1, lock is lost at the first invalid
    // group, and the search that follows can still see a comma sequence
    // formed by the last data byte and the invalid run.
    reg_write(A_CTRL, ctrl_value(6'h3F, 6'h00, 4));
    cur_limit = 4;
    so_err_limit = 4;

    // Late DESKEW against the flush, then one lane late by 20 symbols on
    // every port, so that the storage of the other three FIFOs is used. The
    // last packet below does the same with another late lane.
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < NP; p++) begin
        lanes_skew_packet(p, (p + k) % 4, 29, k, 1'b1, g);
        wait_clk(1);
      end
      wait_idle($sformatf("flush trial %0d", k), 6000);
    end
    for (int p = 0; p < NP; p++) begin
      lanes_skew_packet(p, (p + 2) % 4, 20, 0, 1'b0, g);
    end
    wait_idle("late lanes", 6000);

    // A drop record that returns from an aborted group. With the ISP held,
    // group 0 of a two-group packet waits in its slot while group 1 is
    // aborted by a loss of lock on every lane, then the next packet's only
    // group takes the freed slot with that record and is aborted too. The
    // record comes back with both groups, and the next group carries it.
    for (int p = 0; p < NP; p++) begin
      rdy_mode[p] = 2;
      rdy_at[p] = 64'd1 << 60;
      stage_new(p, 2);
      stage_errors_std();
      so_lol_lane  = 4;
      so_lol_group = 1;
      so_lol_sym   = 10;
      so_lol_len   = 2 * cur_limit + 8;
      so_lol_cut   = 1'b1;
      so_gap       = 8;
      stage_emit(g);
      stage_new(p, 1);
      so_lol_lane  = 4;
      so_lol_group = 0;
      so_lol_sym   = 10;
      so_lol_len   = 2 * cur_limit + 8;
      so_lol_cut   = 1'b1;
      so_gap       = 8;
      stage_emit(g);
      lanes_skew_packet(p, (p + 3) % 4, 20, 0, 1'b0, b[p]);
      wait_clk(1);
    end
    for (int p = 0; p < NP; p++) begin
      while (g_arr_n[p][b[p] & (RING - 1)] < 4 && cyc < watchdog - 8000) begin
        wait_clk(16);
      end
    end
    wait_clk(600);
    for (int p = 0; p < NP; p++) begin
      rdy_mode[p] = 0;
    end
    wait_idle("returned drop records", 6000);
    checkpoint("deskew and drop records", 1'b1);
  endtask

  // ===========================================================================
  // Run 8: group losses and heavy corrections
  // ===========================================================================

  // Port 0 loses lock on lane 3 within the last bytes of the last codeword
  // of a packet, four packets in a row, and then streams a good one. Lock is
  // lost six or seven symbols after the first invalid group, so a run from
  // symbol 246 at the latest aborts the group inside its payload. Port 1
  // sends one group whose lanes alternate between eight corrected words
  // spread over the codeword and eight in words 0 to 7. Every port has its
  // own word phase, so no other port's codeword arrives in the cycle of
  // port 1's four, and the scheduler takes those four back to back in lane
  // order. Ports 2 and 3 hold the ISP until their four slots are full, so
  // that the third group of one line and the last group of another find no
  // slot.

  localparam int LS_SIZE [4] = '{2, 1, 1, 1};
  localparam int LS_TAIL [4] = '{245, 246, 244, 246};

  task automatic isp_release_after(input int p, input int g, input int delay);
    while (g_arr_n[p][g & (RING - 1)] < 4) begin
      wait_clk(8);
    end
    rdy_at[p] = cyc + delay;
  endtask

  function automatic void expect_fate(int p, int g, int fate, string what);
    if (g_fate[p][g & (RING - 1)] != fate) begin
      fail($sformatf("losses: port %0d group %0d (%s) has fate %0d, expected %0d", p, g, what,
                     g_fate[p][g & (RING - 1)], fate));
    end
  endfunction

  task automatic test_losses();
    int g;
    int heavy;
    int line_x [2];
    int line_y [2];
    int line_z;

    watchdog = 40000;
    lanes_setup(2);
    bring_up(ctrl_value(6'h3F, 6'h00, 4));
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(200);
    for (int p = 2; p < 4; p++) begin
      rdy_mode[p] = 2;
      rdy_at[p] = 64'd1 << 60;
    end

    // lane 3 lost in the last bytes, four times in a row
    for (int k = 0; k < 4; k++) begin
      stage_new(0, LS_SIZE[k]);
      stage_errors_std();
      so_lol_lane  = 3;
      so_lol_group = LS_SIZE[k] - 1;
      so_lol_sym   = LS_TAIL[k];
      so_lol_len   = 2 * cur_limit + 8;
      so_gap       = 12;
      stage_emit(g);
    end
    stage_new(0, 1);
    stage_errors_std();
    stage_emit(g);
    if (fault == 4) begin
      exp_add(0, C_DROP, 1, 1);
    end

    // eight corrected words, then words 0 to 7, twice
    stage_new(1, 1);
    stage_errors(0, 0, 8, 1'b1);
    for (int w = 0; w < 8; w++) begin
      stage_error_at(1, 0, 4 * w + rnd(4));
      stage_error_at(2, 0, 4 * (56 + w) + rnd(w == 7 ? 3 : 4));
      stage_error_at(3, 0, 4 * w + rnd(4));
    end
    stage_emit(heavy);
    if (fault == 5) begin
      for (int i = 0; i < 4; i++) begin
        g_word[1][heavy & (RING - 1)][i][15:8] = st_sent[1][0][i];
      end
    end

    // third group of a line lost to a full ring
    stage_new(2, 2);
    stage_errors_std();
    so_gap = 6;
    stage_emit(line_x[0]);
    stage_new(2, 4);
    stage_errors_std();
    so_may[2] = 1'b1;
    stage_emit(line_y[0]);
    if (fault == 6) begin
      g_eol[2][(line_y[0] + 2) & (RING - 1)] = 1'b1;
    end

    // last group of a line lost, then a line after the ISP has drained
    stage_new(3, 1);
    stage_errors_std();
    so_gap = 6;
    stage_emit(line_x[1]);
    stage_new(3, 4);
    stage_errors_std();
    so_may[3] = 1'b1;
    so_gap = 300;
    stage_emit(line_y[1]);
    stage_new(3, 1);
    stage_errors_std();
    stage_emit(line_z);

    // more codewords waiting for the decoder
    for (int p = 4; p < NP; p++) begin
      stage_new(p, 2);
      stage_errors_std();
      stage_emit(g);
    end

    // The ISP is released 900 cycles after the group before the lost one has
    // arrived. The lost group has found the ring full by then, and the group
    // after it starts about 1,400 cycles later.
    fork
      isp_release_after(2, line_y[0] + 1, 900);
      isp_release_after(3, line_y[1] + 2, 900);
    join_none

    wait_idle("losses", 30000);
    expect_fate(1, heavy, 1, "eight words, then words 0 to 7");
    for (int k = 0; k < 2; k++) begin
      expect_fate(2, line_x[0] + k, 1, "line before the lost third group");
    end
    for (int k = 0; k < 4; k++) begin
      expect_fate(2, line_y[0] + k, k == 2 ? 2 : 1,
                  k == 2 ? "third group of the line" : "line with a lost third group");
    end
    expect_fate(3, line_x[1], 1, "line before the lost last group");
    for (int k = 0; k < 4; k++) begin
      expect_fate(3, line_y[1] + k, k == 3 ? 2 : 1,
                  k == 3 ? "last group of the line" : "line with a lost last group");
    end
    expect_fate(3, line_z, 1, "line after the lost last group");
    for (int p = 2; p < 4; p++) begin
      rdy_mode[p] = 0;
    end
    checkpoint("losses", 1'b1);
  endtask

  // ===========================================================================
  // Run 9: each reset alone after one interrupt event
  // ===========================================================================

  // One event each time, so that the handshake of the event crossing has
  // made an odd number of transfers since the reset of the clk side. The bit
  // of the event is cleared before rst_n, so that a transfer repeated from
  // the held vector would show. Before presetn, CTRL has had one write since
  // rst_n, and CTRL is not written again after it.

  task automatic test_reset_events();
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] data;
    bit          err;
    int          waits;
    int          g;
    int          first0;
    int          polls;
    real         released_t;

    watchdog = 40000;
    lanes_setup(1);
    ctrl = ctrl_value(6'h3F, 6'h00, 6);
    bring_up(ctrl);
    reg_write(A_IRQ_ENABLE, IRQ_MASK);
    wait_clk(300);

    // rst_n alone after one uncorrectable codeword
    stage_new(2, 1);
    stage_case(1, 0, 18);
    stage_emit(g);
    wait_idle("one uncorrectable codeword", 8000);
    reg_read(A_IRQ_STATUS, status);
    if (status != 32'h0000_0004) begin
      fail($sformatf("IRQ_STATUS %08h after one uncorrectable codeword on port 2, expected bit 2 alone", status));
    end
    reg_write(A_IRQ_STATUS, status);
    exp_clear_irq();
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared before rst_n");

    #0.29;
    rst_n = 1'b0;
    note("rst_n asserted after one event");
    for (int p = 0; p < NP; p++) begin
      chk_ignore[p] = 1'b1;
      quiet[p] = 1'b1;
    end
    exp_clear_counts();
    core_down_wait("rst_n after one event");
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS in core reset after one event");
    @(posedge pclk);
    #3.3;
    rst_n = 1'b1;
    released_t = $realtime;
    core_ready_wait("after rst_n alone");
    for (int p = 0; p < NP; p++) begin
      quiet[p] = 1'b0;
      chk_ignore[p] = 1'b0;
      hold_v[p] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_clk(400);
      reg_expect(A_IRQ_STATUS, fault == 7 ? 32'h0000_0004 : 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n alone");
    end
    if (irq || irq_high_t > released_t) begin
      fail("irq rose after rst_n alone with no event");
    end
    reg_expect(A_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after rst_n alone");

    // presetn alone after one lock loss, in mid-traffic
    reg_write(A_CTRL, ctrl);
    wait_clk(300);
    push_commas(4, 20);
    idle_lock_loss(4, 0, 2 * cur_limit + 8);
    wait_idle("one lock loss", 4000);
    polls = 0;
    do begin
      reg_read(A_IRQ_STATUS, status);
      polls++;
    end while (status == 32'h0 && polls < 20);
    if (status != 32'h0001_0000) begin
      fail($sformatf("IRQ_STATUS %08h after one lock loss on port 4, expected bit 16 alone", status));
    end

    for (int p = 0; p < NP; p++) begin
      stage_new(p, 2);
      stage_errors_std();
      stage_emit(g);
      if (p == 0) begin
        first0 = g;
      end
    end
    while (g_arr_n[0][first0 & (RING - 1)] < 4) begin
      wait_clk(8);
    end
    wait_clk(150);
    #0.37;
    presetn = 1'b0;
    #41.3;
    presetn = 1'b1;
    exp_clear_irq();
    note("presetn pulse after one event, in mid-traffic");
    apb_access(1'b0, A_CTRL, 32'h0, 4'h0, 3'b001, data, err, waits);
    if (err || (data & CTRL_MASK) != ctrl) begin
      fail($sformatf("first access after presetn: CTRL reads %08h with slverr %0b, expected %08h", data, err, ctrl));
    end
    reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn alone");
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after presetn alone");
    if (irq) begin
      fail("irq high after presetn alone");
    end
    for (int i = 0; i < 4; i++) begin
      wait_clk(400);
      reg_expect(A_CTRL, fault == 8 ? CTRL_RESET : ctrl, CTRL_MASK, "CTRL after presetn alone");
      reg_expect(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after presetn alone");
    end

    // the second group of every port arrives after presetn
    wait_idle("after presetn alone");
    checkpoint("after presetn alone", 1'b0);
  endtask

  // ===========================================================================
  // Run 10: the partition alone, granted out of lane order
  // ===========================================================================

  // The top grants the four codewords of a group back to back in lane order,
  // so through dut a group is always finished by its lane 3, and no bank
  // streams while another group's last word waits for it. Here the bench
  // grants u_partition's codewords itself. Lane 0 of each group is granted
  // once the next group's last symbols have left the PHY, so its stream
  // holds back that group's last lane 0 write, and cw_ready must wait for
  // it. The fifth group takes slot 0 again and its lane 2 is granted last,
  // once the group before it has left on the ISP. No word of a group may
  // reach the ISP before its last correction message.

  localparam int PT_GROUPS  = 5;
  localparam int PT_STREAMS = 4 * PT_GROUPS;

  longint pt_ready    [PT_GROUPS];
  int     pt_slot     [PT_GROUPS];
  int     pt_ready_count;
  longint pt_grant    [PT_GROUPS][4];
  longint pt_last_msg [PT_GROUPS][4];
  longint pt_last_grant;
  longint pt_s_start  [PT_STREAMS];
  int     pt_s_group  [PT_STREAMS];
  int     pt_s_lane   [PT_STREAMS];
  int     pt_s_words  [PT_STREAMS];
  int     pt_streams;

  // Word w of a lane's codeword as sent, and as encoded
  function automatic logic [31:0] partition_word(int g, int l, int w, bit original);
    logic [31:0] word;
    int          j;
    word = 32'h0;
    for (int k = 0; k < 4; k++) begin
      j = 4 * w + k;
      if (j < 255) begin
        word[8 * k +: 8] = original ? st_orig[l][g][j] : st_sent[l][g][j];
      end
    end
    return word;
  endfunction

  // cw_ready and the read stream of the partition
  always @(posedge clk) begin
    int n;
    int w;
    if (partition_live) begin
      if (partition_cw_ready != 4'h0) begin
        if (partition_cw_ready != 4'hF || partition_cw_slot != {4{partition_cw_slot[1:0]}}) begin
          fail($sformatf("partition: cw_ready %04b with cw_slot %08b, expected all four lanes on one slot",
                         partition_cw_ready, partition_cw_slot));
        end
        if (pt_ready_count < PT_GROUPS) begin
          pt_ready[pt_ready_count] = cyc;
          pt_slot[pt_ready_count]  = int'(partition_cw_slot[1:0]);
        end
        pt_ready_count++;
      end
      if (partition_rd_valid) begin
        n = -1;
        for (int s = pt_streams - 1; s >= 0 && s >= pt_streams - 2; s--) begin
          w = int'(cyc - pt_s_start[s]) - 5;
          if (n < 0 && w >= 0 && w < 64) begin
            n = s;
          end
        end
        if (n < 0) begin
          fail("partition: rd_valid outside the 64 cycles of a granted stream");
        end else begin
          w = int'(cyc - pt_s_start[n]) - 5;
          pt_s_words[n]++;
          if (partition_rd_data != partition_word(pt_s_group[n], pt_s_lane[n], w, 1'b0)) begin
            fail($sformatf("partition: group %0d lane %0d stream word %0d reads %08h, expected %08h",
                           pt_s_group[n], pt_s_lane[n], w, partition_rd_data,
                           partition_word(pt_s_group[n], pt_s_lane[n], w, 1'b0)));
          end
        end
      end
    end
  end

  // One message on the correction bus, then a free cycle
  task automatic partition_message(input int g, input int l, input int w, input logic [31:0] mask,
                                   input bit last);
    partition_fix_lane  = 2'(l);
    partition_fix_slot  = 2'(pt_slot[g]);
    partition_fix_word  = 6'(w);
    partition_fix_mask  = mask;
    partition_fix_last  = last;
    partition_fix_valid = 1'b1;
    if (last) begin
      pt_last_msg[g][l] = cyc;
    end
    wait_clk(1);
    partition_fix_valid = 1'b0;
    partition_fix_last  = 1'b0;
    wait_clk(1);
  endtask

  // Corrections of one codeword after its stream, as the decoder would send
  // them: one message for each word that differs, then the last message
  task automatic partition_fix(input int g, input int l);
    logic [31:0] mask;
    wait_until_cycle(pt_grant[g][l] + 80);
    for (int w = 0; w < 64; w++) begin
      mask = partition_word(g, l, w, 1'b0) ^ partition_word(g, l, w, 1'b1);
      if (mask != 32'h0) begin
        partition_message(g, l, w, mask, 1'b0);
      end
    end
    partition_message(g, l, 0, 32'h0, 1'b1);
  endtask

  // Grants are 64 cycles apart, as the top gives them
  task automatic partition_grant(input int g, input int l);
    int n;
    wait_clk(1);
    while (cyc < pt_last_grant + 64) begin
      wait_clk(1);
    end
    partition_rd_lane  = 2'(l);
    partition_rd_slot  = 2'(pt_slot[g]);
    partition_rd_start = 1'b1;
    n = pt_streams;
    pt_s_start[n] = cyc;
    pt_s_group[n] = g;
    pt_s_lane[n]  = l;
    pt_s_words[n] = 0;
    pt_streams++;
    pt_grant[g][l] = cyc;
    pt_last_grant  = cyc;
    wait_clk(1);
    partition_rd_start = 1'b0;
    fork
      partition_fix(g, l);
    join_none
  endtask

  task automatic test_partition();
    int     first;
    int     r;
    int     hold;
    longint latest;

    watchdog = 20000;
    pt_ready_count = 0;
    pt_streams     = 0;
    pt_last_grant  = -1000;
    for (int g = 0; g < PT_GROUPS; g++) begin
      pt_ready[g] = -1;
      pt_slot[g]  = 0;
      for (int l = 0; l < 4; l++) begin
        pt_grant[g][l]    = -1;
        pt_last_msg[g][l] = -1;
      end
    end

    // port 0 of dut off, u_partition out of reset
    lanes_setup(2);
    bring_up(ctrl_value(6'h3E, 6'h00, 4));
    wait_clk(1);
    partition_on    = 1'b1;
    partition_rst_n = 1'b0;
    wait_clk(8);
    partition_rst_n = 1'b1;
    wait_clk(4);
    $asserton(0, u_partition);
    partition_live = 1'b1;
    wait_clk(100);

    // one line of five groups
    stage_new(0, PT_GROUPS);
    stage_errors_std();
    so_space = 1;
    stage_emit(first);

    // grants
    for (int g = 0; g < PT_GROUPS; g++) begin
      while (pt_ready_count <= g && cyc < watchdog - 3000) begin
        wait_clk(1);
      end
      if (pt_ready_count <= g) begin
        fail($sformatf("partition: group %0d never became ready", g));
        break;
      end
      if (g < PT_GROUPS - 1) begin
        for (int l = 1; l < 4; l++) begin
          partition_grant(g, l);
        end
        r = (first + g + 1) & (RING - 1);
        while (g_arr_n[0][r] < 4 && cyc < watchdog - 3000) begin
          wait_clk(1);
        end
        partition_grant(g, 0);
      end else begin
        partition_grant(g, 1);
        partition_grant(g, 3);
        while (pt_last_msg[g - 1][0] < 0 && cyc < watchdog - 3000) begin
          wait_clk(1);
        end
        partition_grant(g, 0);
        // the ISP is free for this group once the one before it has gone out
        r = (first + g - 1) & (RING - 1);
        while ((pt_last_msg[g][0] < 0 || pt_last_msg[g][1] < 0 || pt_last_msg[g][3] < 0 || g_last[0][r] < 0)
               && cyc < watchdog - 3000) begin
          wait_clk(1);
        end
        wait_clk(150);
        partition_grant(g, 2);
      end
    end
    wait_idle("partition", 6000);

    // slots and streams
    if (pt_ready_count != PT_GROUPS) begin
      fail($sformatf("partition: cw_ready pulsed %0d times for %0d groups", pt_ready_count, PT_GROUPS));
    end
    if (pt_slot[PT_GROUPS - 1] != pt_slot[0]) begin
      fail("bench: the fifth group of the partition did not take the first group's slot");
    end
    for (int s = 0; s < pt_streams; s++) begin
      if (pt_s_words[s] != 64) begin
        fail($sformatf("partition: stream of group %0d lane %0d gave %0d words", pt_s_group[s], pt_s_lane[s],
                       pt_s_words[s]));
      end
    end

    // The lane 0 stream holds the bank for 64 cycles from the cycle after
    // rd_start is taken, so the word that waits for it is written, and the
    // slot made ready, after that. Fault 10 expects a longer hold.
    hold = fault == 10 ? 200 : 65;
    for (int g = 0; g + 1 < PT_GROUPS; g++) begin
      note($sformatf("partition: group %0d ready %0d cycles after the lane 0 grant of group %0d",
                     g + 1, pt_ready[g + 1] - pt_grant[g][0], g));
      if (pt_ready[g + 1] <= pt_grant[g][0] + hold) begin
        fail($sformatf("partition: group %0d ready %0d cycles after the lane 0 grant of group %0d, whose stream holds its last lane 0 word for more than %0d",
                       g + 1, pt_ready[g + 1] - pt_grant[g][0], g, hold));
      end
    end

    // ISP order
    for (int g = 0; g < PT_GROUPS; g++) begin
      latest = -1;
      for (int l = 0; l < 4; l++) begin
        if (pt_last_msg[g][l] > latest) begin
          latest = pt_last_msg[g][l];
        end
      end
      if (fault == 11) begin
        latest = latest + 1000;
      end
      r = (first + g) & (RING - 1);
      note($sformatf("partition: group %0d in slot %0d, first ISP word %0d cycles after its last message",
                     g, pt_slot[g], g_first[0][r] - latest));
      if (g_first[0][r] <= latest) begin
        fail($sformatf("partition: group %0d reached the ISP %0d cycles before its last correction message",
                       g, latest - g_first[0][r]));
      end
    end
    partition_live = 1'b0;
  endtask

  // ===========================================================================
  // Start-up and run selection
  // ===========================================================================

  function automatic void bench_init();
    cyc        = 0;
    fail_count = 0;
    watchdog   = 64'd1 << 62;
    rng        = 32'h2545_F491;
    rng_ready  = 32'h9E37_79B9;
    chk_on     = 1'b0;
    apb_launch = 0.0;
    irq_high_t = -1.0;
    cur_limit  = 4;
    so_err_limit = 4;
    rs_cases_ok = 1'b0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    apb_addr   = 12'h0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = 32'h0;
    apb_strb   = 4'h0;
    apb_prot   = 3'h0;
    for (int p = 0; p < NP; p++) begin
      phy_data[p]   = 80'h0;
      phy_valid[p]  = 4'h0;
      isp_ready[p]  = 1'b0;
      rdy_mode[p]   = 0;
      rdy_pct[p]    = 100;
      rdy_at[p]     = 0;
      chk_ignore[p] = 1'b0;
      chk_idx[p]    = 0;
      hold_v[p]     = 1'b0;
      hold_w[p]     = 36'h0;
      rs_mode[p]    = 0;
      rs_start[p]   = 0;
      rs_release[p] = -1;
      quiet[p]      = 1'b0;
      words_seen[p] = 0;
      msg_count[p]  = 0;
      last_xfer[p]  = -1;
      gid_next[p]   = 0;
      pid_next[p]   = 0;
      expq[p].delete();
      for (int r = 0; r < RING; r++) begin
        g_fate[p][r]  = 0;
        g_arr[p][r]   = -1;
        g_arr_n[p][r] = 0;
        g_first[p][r] = -1;
        pkt_t[p][r]   = -1;
        pkt_n[p][r]   = 0;
      end
    end
    for (int ln = 0; ln < NL; ln++) begin
      lane_on[ln]    = 1'b0;
      lane_cd[ln]    = 0;
      lane_rd[ln]    = 1'b0;
      lane_buf[ln]   = 64'd0;
      lane_bits[ln]  = 0;
      bits_in[ln]    = 0;
      bits_out[ln]   = 0;
      lane_mode[ln]  = 0;
      lane_drift[ln] = 0;
      lane_adj[ln]   = 0;
    end
    exp_clear_counts();
    exp_clear_irq();
    stage_defaults();
  endfunction

  // The bench's own 8b/10b encoder against the generated table
  function automatic void check_tables();
    int          mismatches;
    logic [10:0] mine;
    logic [7:0]  controls [4];
    controls = '{K_COMMA, K_DESKEW, K_SOP, K_EOP};
    mismatches = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        mine = enc_8b10b(8'(value), 1'b0, rd[0]);
        if (enc_mem[rd * 256 + value] != {1'b0, mine}) begin
          mismatches++;
        end
      end
      foreach (controls[i]) begin
        mine = enc_8b10b(controls[i], 1'b1, rd[0]);
        if (enc_mem[512 + rd * 256 + int'(controls[i])] != {1'b0, mine}) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("bench 8b/10b encoder differs from tests/cases/enc_8b10b.mem in %0d entries", mismatches));
    end

    // reference cases: decoded codewords are code words, uncorrectable ones are not
    rs_cases_ok = 1'b1;
    for (int i = 0; i < 16384; i++) begin
      if (rs_mem[i][8]) begin
        rs_cases_ok = 1'b0;
      end
    end
    if (!rs_cases_ok) begin
      fail("tests/cases/rs_cases.mem could not be read in full");
      return;
    end
    for (int c = 0; c < 32; c++) begin
      for (int j = 0; j < 255; j++) begin
        st_orig[0][0][j] = case_byte(c, 256 + j);
      end
      if (!syndromes_zero_body(0, 0)) begin
        if (case_byte(c, 255) != 8'h02) begin
          fail($sformatf("rs case %0d: expected codeword has nonzero syndromes", c));
        end
      end
    end
  endfunction

  initial begin
    bit zero;
    bench_init();
    test_name = "workload";
    test_case = 0;
    fault = 0;
    verbose = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%d", test_case));
    void'($value$plusargs("inject_bench_fault=%d", fault));
    if ($test$plusargs("verbose")) begin
      verbose = 1'b1;
    end
    if ($value$plusargs("seed=%d", rng)) begin
      rng = rng | 32'h1;
    end

    rs_init();
    for (int i = 0; i < 16384; i++) begin
      rs_mem[i] = 9'h100;
    end
    for (int i = 0; i < 1024; i++) begin
      enc_mem[i] = 12'hFFF;
    end
    $readmemh("tests/cases/rs_cases.mem", rs_mem);
    $readmemh("tests/cases/enc_8b10b.mem", enc_mem);
    check_tables();
    for (int l = 0; l < 4; l++) begin
      stage_codeword(l, 0);
      syndromes_zero(l, 0, zero);
      if (!zero) begin
        fail("bench RS encoder gives a codeword with nonzero syndromes");
      end
    end
    if (fault == 3) begin
      exp_add(0, C_CORR, 1, 1);
    end

    // both resets at start, released between edges
    #25.3;
    presetn = 1'b1;
    wait_clk(40);
    #0.31;
    rst_n = 1'b1;
    note($sformatf("run %s case %0d, clk %0d ps", test_name, test_case, period_ps));

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "port_reset":   test_port_reset();
      "errors":       if (test_case == 0) test_errors_decode(); else test_errors_line();
      "overflow":     test_overflow();
      "apb":          test_apb();
      "lanes":        test_lanes();
      "losses":       test_losses();
      "reset_events": test_reset_events();
      "partition":    test_partition();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    for (int p = 0; p < NP; p++) begin
      if (expq[p].size() != 0) begin
        fail($sformatf("port %0d ends with %0d groups not seen", p, expq[p].size()));
      end
    end
    note($sformatf("%0d cycles", cyc));
    bench_end();
  end

endmodule
