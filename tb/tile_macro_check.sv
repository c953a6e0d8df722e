// Arming switch of the tile macro model's same-address check, set by the testbench.
package tile_macro_check;

  bit armed = 1'b0;

endpackage
