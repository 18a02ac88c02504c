// six-lane level
`define HULUN_TOP hulun_iboc

package hulun_level_pkg;
  localparam int LANES = 6;
endpackage
