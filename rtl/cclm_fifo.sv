module cclm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [POINTER_W:0] count;

  // A wide queue has a clock gate on each entry in place of the load enables,
  // and one-hot pointers, so that its head is an AND-OR of the entries.
  if (GATED) begin : g_one_hot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= DEPTH'(1);
        read_select <= DEPTH'(1);
      end else begin
        if (push) begin
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        if (pop) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
      end
    end
  end else begin : g_binary
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    always_comb begin
      write_select = '0;
      write_select[write_pointer] = 1'b1;
      read_select = '0;
      read_select[read_pointer] = 1'b1;
    end
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] entry_data;

    if (GATED) begin : g_gated
      logic entry_clk;

      cclm_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_select[entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= push_data;
      end
    end else begin : g_enabled
      always_ff @(posedge clk) begin
        if (push && write_select[entry]) begin
          entry_data <= push_data;
        end
      end
    end

    assign storage[entry] = entry_data;
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({WIDTH{read_select[entry]}} & storage[entry]);
    end
  end

  // fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign empty = count == '0;
  assign full = count == (POINTER_W + 1)'(DEPTH);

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

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && full && !pop)) else $error("push into a full queue");
      assert (!(pop && empty)) else $error("pop from an empty queue");
    end
  end

endmodule
