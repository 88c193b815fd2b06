module urpf_tb;

  import urpf_tb_pkg::*;

  // PLUSARGS AND CLOCKS
  string test_name = "workload";
  int seed = 1;
  real ring_offset_ns = 0.2;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // DUT PORTS
  logic rst_n = 1'b1;
  logic req_valid [4];
  logic [63:0] req_data [4];
  logic vrd_valid [4];
  logic [23:0] vrd_data [4];
  logic upd_valid = 1'b0;
  logic [63:0] upd_data = 64'd0;
  logic upd_ready;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [33:0] ring_in_data = 34'd0;
  logic ring_out_valid;
  logic [33:0] ring_out_data;
  logic [23:0] scan_out;

  urpf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_data(req_data[1]),
    .req2_valid(req_valid[2]),
    .req2_data(req_data[2]),
    .req3_valid(req_valid[3]),
    .req3_data(req_data[3]),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_data(vrd_data[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_data(vrd_data[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_data(vrd_data[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_data(vrd_data[3]),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_id(RING_ID),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // BENCH MODEL
  urpf_tb_model model = new();

  // CORE AND RING STEPS
  always @(posedge clk) begin
    model.feed_step();
    -> model.core_tick;
  end

  always @(posedge ring_clk) -> model.ring_tick;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      model.in_vrd_valid[port] = vrd_valid[port];
      model.in_vrd_data[port] = vrd_data[port];
    end
    model.in_upd_ready = upd_ready;
    model.now_ns = $realtime;
    model.core_step();
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = model.out_req_valid[port];
      req_data[port] = model.out_req_data[port];
    end
    upd_valid = model.out_upd_valid;
    upd_data = model.out_upd_data;
    rst_n = model.out_rst_n;
  end

  always @(negedge ring_clk) begin
    model.in_ring_out_valid = ring_out_valid;
    model.in_ring_out_data = ring_out_data;
    model.now_ns = $realtime;
    model.ring_step();
    ring_in_valid = model.out_ring_in_valid;
    ring_in_data = model.out_ring_in_data;
    ring_rst_n = model.out_ring_rst_n;
  end

  // MAIN
  initial begin
    for (int port = 0; port < 4; port++) begin
      req_valid[port] = 1'b0;
      req_data[port] = 64'd0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", model.period_ns)) model.period_ns = 1.0;
    model.trace = $test$plusargs("trace");
    model.random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    for (int warm = 0; warm < 8; warm++) void'(model.random_word());

    // ring_clk phase is never a whole number of clk periods, and drifts in odd seeds
    model.ring_half_ns = 2.5 + 0.001 * real'(seed % 3);
    ring_offset_ns = 0.137 + 0.071 * real'(seed % 11);
    $display("test %s seed %0d: clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed, model.period_ns, 2.0 * model.ring_half_ns, ring_offset_ns);
    fork
      forever #(model.period_ns / 2.0) clk = ~clk;
      begin
        #(ring_offset_ns);
        forever #(model.ring_half_ns) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": model.test_workload();
      "updates": model.test_updates();
      "resets": model.test_resets();
      "ring": model.test_ring();
      "counters": model.test_counters();
      "errors": model.test_errors();
      "cases": model.test_cases();
      "commits": model.test_commits();
      "zeroing": model.test_zeroing();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("verdicts %0d; pass by reason %0d %0d %0d %0d %0d %0d; drop by reason %0d %0d %0d %0d %0d", model.verdict_total,
      model.reason_count[0][0], model.reason_count[0][1], model.reason_count[0][2], model.reason_count[0][3], model.reason_count[0][4], model.reason_count[0][5],
      model.reason_count[1][0], model.reason_count[1][1], model.reason_count[1][2], model.reason_count[1][3], model.reason_count[1][4]);
    $display("FIGURE cycles %0d", model.core_cycle);
    if (!model.failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(150000.0);
    model.fail("watchdog: the run hung");
  end

endmodule
