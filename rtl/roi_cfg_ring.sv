// ----------------------------------------------------------------------------
// roi_cfg_ring.sv    configuration ring node
// ----------------------------------------------------------------------------

module roi_cfg_ring
  import roi_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data
);

  logic        reset_q;
  logic [1:0]  byte_index;
  logic        addressed;
  logic [7:0]  header;
  logic [7:0]  data_low;
  logic [15:0] read_value;

  logic        header_enable;
  logic        data_low_enable;
  logic        read_sample;
  logic        out_enable;
  logic        reply;
  logic [7:0]  out_next;
  logic        clk_header;
  logic        clk_data_low;
  logic        clk_read_value;
  logic        clk_out;

  always_ff @(posedge ring_clk) begin
    reset_q <= ring_reset;
  end

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (reset_q) begin
      byte_index <= 2'd0;
      addressed  <= 1'b0;
    end else if (ring_in_valid) begin
      byte_index <= byte_index + 2'd1;
      if (byte_index == 2'd0)
        addressed <= (ring_in_data == RING_NODE);
    end
  end

  // Header and low data byte
  assign header_enable   = ring_in_valid & (byte_index == 2'd1) & addressed;
  assign data_low_enable = ring_in_valid & (byte_index == 2'd2) & addressed & header[7];

  roi_clock_gate u_gate_header (
    .clk       (ring_clk),
    .enable    (header_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header <= ring_in_data;
  end

  roi_clock_gate u_gate_data_low (
    .clk       (ring_clk),
    .enable    (data_low_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_data_low)
  );

  always_ff @(posedge clk_data_low) begin
    data_low <= ring_in_data;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign read_address  = ring_in_data[6:0];
  assign read_sample   = header_enable & ~ring_in_data[7];

  roi_clock_gate u_gate_read_value (
    .clk       (ring_clk),
    .enable    (read_sample),
    .scan_en   (scan_en),
    .gated_clk (clk_read_value)
  );

  always_ff @(posedge clk_read_value) begin
    read_value <= read_data;
  end

  assign write_valid   = ring_in_valid & (byte_index == 2'd3) & addressed & header[7];
  assign write_address = header[6:0];
  assign write_data    = {ring_in_data, data_low};

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  assign reply = addressed & ~header[7] & byte_index[1];

  always_comb begin
    out_next = ring_in_data;
    if (reply)
      out_next = byte_index[0] ? read_value[15:8] : read_value[7:0];
  end

  always_ff @(posedge ring_clk) begin
    if (reset_q)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  assign out_enable = ring_in_valid | reset_q;

  roi_clock_gate u_gate_out (
    .clk       (ring_clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

  always_ff @(posedge clk_out) begin
    if (reset_q)
      ring_out_data <= 8'd0;
    else
      ring_out_data <= out_next;
  end

endmodule
