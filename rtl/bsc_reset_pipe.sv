module bsc_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       north_rst_n,
  output logic [3:0] row_rst_n,
  output logic       south_rst_n,
  output logic       lane_enable,
  output logic       return_enable
);

  always_ff @(posedge clk) begin
    north_rst_n <= rst_n;
    row_rst_n[0] <= north_rst_n;
    row_rst_n[1] <= row_rst_n[0];
    row_rst_n[2] <= row_rst_n[1];
    row_rst_n[3] <= row_rst_n[2];
    south_rst_n <= row_rst_n[3];
  end

  // lane_ready takes its own copy, so the port path sees no reset fanout
  // the AND keeps synthesis from merging it with north_rst_n
  always_ff @(posedge clk) begin
    lane_enable <= rst_n && north_rst_n;
  end

  // the return advance takes its own copy too, away from the south band's
  // reset loads, since it runs the spine's length in one cycle
  always_ff @(posedge clk) begin
    return_enable <= row_rst_n[3] && south_rst_n;
  end

endmodule
