// Request FIFO in front of the fetch request port, with the port's output register.
module txq_request_fifo #(
  parameter int WIDTH = 98,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic             credit_return,
  output logic             request_sent
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]            write_pointer;   // one-hot
  logic [DEPTH-1:0]            read_pointer;    // one-hot
  logic [COUNT_WIDTH-1:0]      count;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [WIDTH-1:0]            head_data;
  logic                        advance;
  logic                        load;
  logic [COUNT_WIDTH-1:0]      count_hold;
  logic [COUNT_WIDTH-1:0]      count_pop;

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = write & write_pointer[entry];

    txq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry_data[entry] = stored;
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{read_pointer[entry]}} & entry_data[entry]);
    end
  end

  // POP INTO THE OUTPUT REGISTER
  // req_ready steers the output register directly: a source whose ready were registered could not tell at an edge whether its data had just been taken.
  assign advance = ~port_valid | port_ready;
  assign load = advance & (count != '0);
  assign count_hold = count + COUNT_WIDTH'(write);
  assign count_pop = count_hold - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (load) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= load ? count_pop : count_hold;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      credit_return <= 1'b0;
      request_sent <= 1'b0;
    end else begin
      port_valid <= load | ~advance;
      credit_return <= load;
      request_sent <= port_valid & port_ready;
    end
  end

  // An empty FIFO loads a stale entry, which port_valid low covers.
  always_ff @(posedge clk) begin
    if (advance) begin
      port_data <= head_data;
    end
  end

endmodule
