// a stand-in final netlist for check-latency-cases (scripts/latency.mk): only
// its bytes matter, since the case reads its build record, not its logic
module latency_case (input wire a, output wire y);
  assign y = a;
endmodule
