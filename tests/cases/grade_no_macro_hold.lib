/* an SRAM view without hold checks, so that the sign of its hold times cannot be read */
library (sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib) {
    delay_model : table_lookup ;
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1.0, pf) ;
    nom_voltage : 1.8 ;
    nom_temperature : 25 ;
    default_max_transition : 0.5 ;
    cell (sky130_sram_1kbyte_1rw1r_32x256_8) {
        pin (clk0) {
            direction : input ;
            clock : true ;
        }
    }
}
