// The lane's limit write decode compares the low address bits with 5 (lane_control,
// limit_write). One drawn mutant inverts bit 0 of the address at that compare only; the
// compare gives the same result for all sixteen addresses, so the mutant changes nothing.
// Inverting bit 1 instead changes the result at addresses 4, 5, 6 and 7: the proof must fail there.
module limit_compare_bit0 (input logic [3:0] addr, output logic same);
  assign same = (addr <= 4'h5) == ((addr ^ 4'h1) <= 4'h5);
endmodule

module limit_compare_bit1 (input logic [3:0] addr, output logic same);
  assign same = (addr <= 4'h5) == ((addr ^ 4'h2) <= 4'h5);
endmodule
