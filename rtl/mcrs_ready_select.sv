// Selection by eg_ready at the east output registers' inputs
// Synthesis keeps this module whole (keep_hierarchy), so that eg_ready stays on the last gate
// ahead of each register and is not folded back into a shared load enable before its fanout.
(* keep_hierarchy *)
module mcrs_ready_select #(
  parameter int unsigned WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] when_ready,
  input  logic [WIDTH-1:0] when_waiting,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? when_ready : when_waiting;

endmodule
