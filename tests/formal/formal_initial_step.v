// High in the first step of a formal trace only.
module formal_initial_step (
  output wire value
);

  assign value = $initstate;

endmodule
