module cclm_latency_check #(
  parameter int LIMIT = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic depart,
  input  logic arrive
);

  // Beats on the checked path stay in order, so a beat older than LIMIT cycles
  // is still in flight exactly when the in-flight count exceeds the departures
  // of the last LIMIT cycles.
  logic [LIMIT-2:0] history;
  logic [7:0] in_flight;
  logic [7:0] recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      in_flight <= '0;
    end else begin
      history <= {history[LIMIT-3:0], depart};
      in_flight <= in_flight + 8'(depart) - 8'(arrive);
    end
  end

  always_comb begin
    recent = 8'(depart);
    for (int i = 0; i < LIMIT - 1; i++) begin
      recent = recent + 8'(history[i]);
    end
  end

  // Checks start after the first reset of eight cycles or more, because a random
  // start can leave a shorter low pulse in the reset registers ahead of this unit.
  // Synthesis removes these flops with the assertions, so the initial values
  // serve simulation only.
  logic [7:0] reset_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  // in-flight bound
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (in_flight + 8'(depart) - 8'(arrive) <= recent)
        else $error("a beat stayed more than %0d cycles on the path", LIMIT);
    end
  end

endmodule
