// Merge of two request lanes that never carry a request in the same cycle.
module txq_request_merge #(
  parameter int WIDTH = 96
) (
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,
  output logic             valid,
  output logic             second_selected,
  output logic [WIDTH-1:0] data
);

  assign valid = first_valid | second_valid;
  assign second_selected = second_valid;
  assign data = ({WIDTH{first_valid}} & first_data) | ({WIDTH{second_valid}} & second_data);

endmodule
