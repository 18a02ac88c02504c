// three-lane level
`define HULUN_TOP hulun_iboc_l3

package hulun_level_pkg;
  localparam int LANES = 3;
endpackage
