// Two-way select for a select that arrives late in the cycle. Synthesis
// keeps the module whole, so the select stays the last gate on each bit and
// is not merged into the logic ahead of it.
(* keep_hierarchy *)
module denc_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_set : when_clear;

endmodule
