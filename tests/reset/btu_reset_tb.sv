`timescale 1ns/1ps

module btu_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int OPEN_CYCLES = 24;
  localparam logic [287:0] FILL_WORD = {9{32'h5AC3_0F96}};

  // clocks
  logic gclk = 1'b0;
  logic fill_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #0.4717 gclk = ~gclk;

  initial begin
    #0.29;
    forever #0.5 fill_clk = ~fill_clk;
  end

  initial begin
    #3.1;
    forever #10.0 tck = ~tck;
  end

  // inputs, all known from time zero
  logic rst_n = 1'b0;
  logic fill_rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic scan_fill_in = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_config = 1'b0;
  logic [3:0] ray_id = '0;
  logic [255:0] ray_data = '0;
  logic [3:0] node_valid = '0;
  logic [319:0] node_data = '0;
  logic [3:0] result_ready = '1;
  logic [287:0] fill_in = FILL_WORD;

  wire tdo;
  wire [31:0] scan_out;
  wire scan_fill_out;
  wire ray_ready;
  wire [3:0] node_ready;
  wire [3:0] result_valid;
  wire [63:0] result_data [4];
  wire [287:0] fill_out;

  btu_top dut (
    .gclk         (gclk),
    .rst_n        (rst_n),
    .fill_clk     (fill_clk),
    .fill_rst_n   (fill_rst_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_fill_in (scan_fill_in),
    .scan_fill_out(scan_fill_out),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_config   (ray_config),
    .ray_id       (ray_id),
    .ray_data     (ray_data),
    .node0_valid  (node_valid[0]),
    .node0_ready  (node_ready[0]),
    .node0_data   (node_data),
    .node1_valid  (node_valid[1]),
    .node1_ready  (node_ready[1]),
    .node1_data   (node_data),
    .node2_valid  (node_valid[2]),
    .node2_ready  (node_ready[2]),
    .node2_data   (node_data),
    .node3_valid  (node_valid[3]),
    .node3_ready  (node_ready[3]),
    .node3_data   (node_data),
    .result0_valid(result_valid[0]),
    .result0_ready(result_ready[0]),
    .result0_data (result_data[0]),
    .result1_valid(result_valid[1]),
    .result1_ready(result_ready[1]),
    .result1_data (result_data[1]),
    .result2_valid(result_valid[2]),
    .result2_ready(result_ready[2]),
    .result2_data (result_data[2]),
    .result3_valid(result_valid[3]),
    .result3_ready(result_ready[3]),
    .result3_data (result_data[3]),
    .fill_in      (fill_in),
    .fill_out     (fill_out)
  );

  int checks = 0;
  int errors = 0;

  task automatic expect_known(string name, logic [287:0] value, int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        errors++;
        $error("%s is unknown at bit %0d at %t", name, bit_index, $realtime);
        return;
      end
  endtask

  task automatic expect_level(string name, logic value, logic level);
    checks++;
    if (value !== level) begin
      errors++;
      $error("%s is %b at %t, expected %b", name, value, $realtime, level);
    end
  endtask

  task automatic check_controls(logic ready_level);
    expect_known("tdo", tdo, 1);
    expect_known("scan_out", scan_out, 32);
    expect_known("scan_fill_out", scan_fill_out, 1);
    expect_level("ray_ready", ray_ready, ready_level);
    for (int k = 0; k < 4; k++) begin
      expect_level($sformatf("node%0d_ready", k), node_ready[k], ready_level);
      expect_level($sformatf("result%0d_valid", k), result_valid[k], 1'b0);
    end
  endtask

  // TAP reset pulse
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #2.0 trst_n = 1'b0;
    #5.0 trst_n = 1'b1;
  end

  // The fill stages hold no reset, so fill_out is judged only once fill_in has been
  // known for two fill_clk edges. fill_rst_n rises after a few cycles as it would at
  // power-up, and must not change that.
  initial begin
    repeat (4) @(posedge fill_clk);
    #0.1 fill_rst_n = 1'b1;
    forever begin
      @(negedge fill_clk);
      expect_known("fill_out", fill_out, 288);
      checks++;
      if (fill_out !== FILL_WORD) begin
        errors++;
        $error("fill_out differs from the fill_in word at %t", $realtime);
      end
    end
  end

  // gclk reset, then the ports open
  initial begin
    @(posedge trst_n);
    repeat (RESET_CYCLES) @(posedge gclk);
    @(negedge gclk);
    check_controls(1'b0);
    rst_n = 1'b1;

    // the ready signals are high after the fourth edge that samples rst_n high
    repeat (6) @(posedge gclk);
    repeat (OPEN_CYCLES) begin
      @(negedge gclk);
      check_controls(1'b1);
    end

    if (errors == 0 && checks > 0)
      $display("reset check PASS: %0d checks, no control output unknown after reset", checks);
    else
      $display("reset check FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #2000.0;
    $error("reset check FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
