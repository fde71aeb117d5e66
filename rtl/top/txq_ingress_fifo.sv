// Input FIFO behind the pin register of a valid/ready port.
module txq_ingress_fifo #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 8,
  parameter int ROUTE_LSB = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_open,
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,
  output logic             taken,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       head_route,
  input  logic             pop
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1) + 1;

  logic [WIDTH-1:0]            pin_data;
  logic [DEPTH-1:0]            write_pointer;   // one-hot
  logic [DEPTH-1:0]            read_pointer;    // one-hot
  logic [DEPTH-1:0]            route_pointer;   // copy of read_pointer
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_hold;
  logic [COUNT_WIDTH-1:0]      count_pop;
  logic                        room_hold;
  logic                        room_pop;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= port_valid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= port_data;
  end

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = taken & write_pointer[entry];

    txq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pin_data;
    end

    assign entry_data[entry] = stored;
  end

  assign head_valid = count != '0;

  // The bank bits of the head are read through a copy of the read pointer, so the arbitration downstream does not wait behind the fan-out of the data read.
  always_comb begin
    head_data = '0;
    head_route = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | ({WIDTH{read_pointer[entry]}} & entry_data[entry]);
      head_route = head_route | ({2{route_pointer[entry]}} & entry_data[entry][ROUTE_LSB +: 2]);
    end
  end

  // POINTERS
  // Both outcomes of the pop are prepared from registers, so the pop from the crossbar only selects.
  assign count_hold = count + COUNT_WIDTH'(taken);
  assign count_pop = count_hold - 1'b1;
  assign room_hold = count_hold + COUNT_WIDTH'(port_ready) < COUNT_WIDTH'(DEPTH);
  assign room_pop = count_pop + COUNT_WIDTH'(port_ready) < COUNT_WIDTH'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      route_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (taken) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
        route_pointer <= {route_pointer[DEPTH-2:0], route_pointer[DEPTH-1]};
      end
      count <= pop ? count_pop : count_hold;
    end
  end

  // READY
  // Ready is registered, so it keeps room for the transfer that it allows and for one that the current ready may still bring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= port_open & (pop ? room_pop : room_hold);
    end
  end

endmodule
