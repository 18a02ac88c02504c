/* a slow cell library that gives no default_max_transition */
library (sky130_fd_sc_hd__ss_100C_1v60) {
    delay_model : table_lookup ;
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1.0, pf) ;
    nom_voltage : 1.60 ;
    nom_temperature : 100.0 ;
    cell (grade_case_buffer) {
        area : 3.75 ;
    }
}
