/* a slow cell library that counts time in ps, in which the grade's figures would be read as 1000 times too small */
library (sky130_fd_sc_hd__ss_100C_1v60) {
    delay_model : table_lookup ;
    time_unit : "1ps" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1.0, pf) ;
    nom_voltage : 1.60 ;
    nom_temperature : 100.0 ;
    default_max_transition : 1500 ;
    cell (grade_case_buffer) {
        area : 3.75 ;
    }
}
