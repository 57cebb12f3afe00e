// Shared helpers of the me_transform testbench.
`timescale 1ns/1ps

package tb_package;

  function automatic string case_directory();
    string name;
    string root;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    return {root, "/", name};
  endfunction

  // xorshift32
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
