module cclm_station #(
  parameter int UP_CONTROL_W = 1,
  parameter int UP_DATA_W = 1,
  parameter int DOWN_CONTROL_W = 1,
  parameter int DOWN_DATA_W = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [UP_CONTROL_W-1:0]   up_control_in,
  input  logic [UP_DATA_W-1:0]      up_data_in,
  output logic [UP_CONTROL_W-1:0]   up_control_out,
  output logic [UP_DATA_W-1:0]      up_data_out,

  input  logic [DOWN_CONTROL_W-1:0] down_control_in,
  input  logic [DOWN_DATA_W-1:0]    down_data_in,
  output logic [DOWN_CONTROL_W-1:0] down_control_out,
  output logic [DOWN_DATA_W-1:0]    down_data_out
);

  // valids and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_control_out <= '0;
      down_control_out <= '0;
    end else begin
      up_control_out <= up_control_in;
      down_control_out <= down_control_in;
    end
  end

  // payloads, qualified by their valids
  always_ff @(posedge clk) begin
    up_data_out <= up_data_in;
    down_data_out <= down_data_in;
  end

endmodule
