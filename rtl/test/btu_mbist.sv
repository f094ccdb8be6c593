module btu_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_level,
  input  logic         inflight_empty,
  output logic         mbist_active,
  output logic         mbist_discard,
  output logic         done,
  output logic [15:0]  status,
  output logic         test_active,
  output logic         mirror_ce,
  output logic         mirror_we,
  output logic [5:0]   mirror_addr,
  output logic [255:0] mirror_wd,
  input  logic [255:0] mirror_rd,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [5:0]   queue_addr,
  output logic [255:0] queue_wd,
  input  logic [255:0] queue_rd
);

  localparam int DRAIN_CYCLES = 256;

  logic start_sync;
  logic start_seen;
  logic start_edge;

  logic       draining;
  logic [7:0] drain_count;
  logic       drain_end;

  logic       running;
  logic       seq_sram;
  logic       seq_checker;
  logic [2:0] seq_element;
  logic       seq_step;
  logic [5:0] seq_address;

  logic op_write;
  logic op_polarity;
  logic op_last_step;
  logic op_down;
  logic op_address_end;
  logic op_sequence_end;
  logic [2:0] element_next;
  logic data_even;
  logic data_odd;

  logic       issue_read;
  logic       issue_sram;
  logic       issue_last;
  logic       issue_we;
  logic [5:0] issue_address;
  logic       issue_even;
  logic       issue_odd;

  logic       read_a;
  logic       sram_a;
  logic       last_a;
  logic [5:0] address_a;
  logic       even_a;
  logic       odd_a;

  logic         read_b;
  logic         sram_b;
  logic         last_b;
  logic [5:0]   address_b;
  logic         even_b;
  logic         odd_b;
  logic [255:0] read_word;
  logic [255:0] expected_word;

  logic       mismatch_c;
  logic       sram_c;
  logic       last_c;
  logic [5:0] address_c;

  logic       fail_mirror;
  logic       fail_queue;
  logic       discarded;
  logic [5:0] first_address;
  logic       first_sram;

  // start edge
  btu_sync u_start_sync (
    .clk(clk),
    .d  (start_level),
    .q  (start_sync)
  );

  // start_seen is set in reset, so a level already high when reset ends is
  // not taken as an edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_seen <= 1'b1;
    else
      start_seen <= start_sync;
  end

  assign start_edge = start_sync && !start_seen;

  // entry and drain
  assign draining = mbist_active && !mbist_discard;
  assign drain_end = draining && (inflight_empty || drain_count == 8'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
      mbist_discard <= 1'b0;
      drain_count <= '0;
    end else begin
      if (start_edge)
        mbist_active <= 1'b1;
      if (drain_end)
        mbist_discard <= 1'b1;
      if (draining)
        drain_count <= drain_count + 8'd1;
    end
  end

  // march c- sequence
  // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign op_write = (seq_element == 3'd0) || (seq_element != 3'd5 && seq_step);
  assign op_polarity = op_write ? seq_element[0] : !seq_element[0];
  assign op_last_step = (seq_element == 3'd0) || (seq_element == 3'd5) || seq_step;
  assign op_down = (seq_element == 3'd3) || (seq_element == 3'd4);
  assign op_address_end = op_down ? (seq_address == 6'd0) : (seq_address == 6'd63);
  assign op_sequence_end = op_last_step && op_address_end && seq_element == 3'd5 && seq_checker && seq_sram;
  assign element_next = (seq_element == 3'd5) ? 3'd0 : seq_element + 3'd1;

  // checkerboard flips between neighbouring bits and between even and odd words
  assign data_even = op_polarity ^ (seq_checker & seq_address[0]);
  assign data_odd = op_polarity ^ (seq_checker & !seq_address[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      seq_sram <= 1'b0;
      seq_checker <= 1'b0;
      seq_element <= '0;
      seq_step <= 1'b0;
      seq_address <= '0;
    end else if (!running) begin
      if (drain_end || (start_edge && mbist_discard))
        running <= 1'b1;
      seq_sram <= 1'b0;
      seq_checker <= 1'b0;
      seq_element <= '0;
      seq_step <= 1'b0;
      seq_address <= '0;
    end else if (!op_last_step) begin
      seq_step <= 1'b1;
    end else begin
      seq_step <= 1'b0;
      if (!op_address_end) begin
        seq_address <= op_down ? seq_address - 6'd1 : seq_address + 6'd1;
      end else begin
        seq_element <= element_next;
        seq_address <= (element_next == 3'd3 || element_next == 3'd4) ? 6'd63 : 6'd0;
        if (seq_element == 3'd5) begin
          seq_checker <= !seq_checker;
          if (seq_checker)
            seq_sram <= !seq_sram;
          if (op_sequence_end)
            running <= 1'b0;
        end
      end
    end
  end

  // issue to the wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      mirror_ce <= 1'b0;
      queue_ce <= 1'b0;
      issue_read <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      test_active <= running;
      mirror_ce <= running && !seq_sram;
      queue_ce <= running && seq_sram;
      issue_read <= running && !op_write;
      issue_last <= running && op_sequence_end;
    end
  end

  always_ff @(posedge clk) begin
    issue_sram <= seq_sram;
    issue_we <= op_write;
    issue_address <= seq_address;
    issue_even <= data_even;
    issue_odd <= data_odd;
  end

  assign mirror_we = issue_we;
  assign mirror_addr = issue_address;
  assign mirror_wd = {128{issue_odd, issue_even}};
  assign queue_we = issue_we;
  assign queue_addr = issue_address;
  assign queue_wd = {128{issue_odd, issue_even}};

  // read pipeline, matching the wrapper's two-cycle latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a <= 1'b0;
      last_a <= 1'b0;
      read_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      read_a <= issue_read;
      last_a <= issue_last;
      read_b <= read_a;
      last_b <= last_a;
    end
  end

  always_ff @(posedge clk) begin
    sram_a <= issue_sram;
    address_a <= issue_address;
    even_a <= issue_even;
    odd_a <= issue_odd;
    sram_b <= sram_a;
    address_b <= address_a;
    even_b <= even_a;
    odd_b <= odd_a;
  end

  // compare
  assign read_word = sram_b ? queue_rd : mirror_rd;
  assign expected_word = {128{odd_b, even_b}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_c <= 1'b0;
      last_c <= 1'b0;
    end else begin
      mismatch_c <= read_b && (read_word != expected_word);
      last_c <= last_b;
    end
  end

  always_ff @(posedge clk) begin
    sram_c <= sram_b;
    address_c <= address_b;
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail_mirror <= 1'b0;
      fail_queue <= 1'b0;
      discarded <= 1'b0;
      first_address <= '0;
      first_sram <= 1'b0;
    end else if (start_edge && !running && !draining) begin
      done <= 1'b0;
      fail_mirror <= 1'b0;
      fail_queue <= 1'b0;
      discarded <= 1'b0;
      first_address <= '0;
      first_sram <= 1'b0;
    end else begin
      if (drain_end && !inflight_empty)
        discarded <= 1'b1;
      if (mismatch_c) begin
        if (sram_c)
          fail_queue <= 1'b1;
        else
          fail_mirror <= 1'b1;
        if (!fail_mirror && !fail_queue) begin
          first_address <= address_c;
          first_sram <= sram_c;
        end
      end
      if (last_c)
        done <= 1'b1;
    end
  end

  assign status = {5'd0, first_sram, first_address, discarded, fail_queue, fail_mirror, done};

endmodule
