module dmb_input_port (
  input          clk,
  input          reset,
  input          reset_n,
  input          scan_en,
  input          in_valid,
  input  [255:0] in_data,
  output         in_ready,
  output         packet_valid,
  output [255:0] packet_data,
  input          packet_take,
  output         busy
);

  reg         main_valid;
  reg         skid_valid;
  reg         ready_flop;
  reg [255:0] main_data;
  reg [255:0] skid_data;

  // no transfer while the logic behind the port is in reset
  assign in_ready = ready_flop & reset_n;

  wire accept    = in_valid & in_ready;
  wire main_free = ~main_valid | packet_take;
  wire main_load = main_free & (skid_valid | accept);
  wire skid_load = accept & ~main_free;

  // the decoder works straight from the main flops, so the beat waits in the skid flops instead
  wire main_clk;
  wire skid_clk;

  dmb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dmb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  wire skid_valid_next = skid_load | (skid_valid & ~main_load);

  // ready resets high so that a beat can be taken in the first cycle after reset
  always @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_flop <= 1'b1;
    end else begin
      main_valid <= main_load | (main_valid & ~packet_take);
      skid_valid <= skid_valid_next;
      ready_flop <= ~skid_valid_next;
    end
  end

  assign packet_valid = main_valid;
  assign packet_data  = main_data;
  assign busy         = accept | main_valid | skid_valid;

endmodule
