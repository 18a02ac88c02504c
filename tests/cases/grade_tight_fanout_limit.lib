/* a fast cell library whose fanout limit of 10 is tighter than the grade's 16 */
library (sky130_fd_sc_hd__ff_n40C_1v95) {
    delay_model : table_lookup ;
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    capacitive_load_unit (1.0, pf) ;
    nom_voltage : 1.95 ;
    nom_temperature : -40.0 ;
    default_max_transition : 1.5 ;
    default_max_fanout : 10 ;
    cell (grade_case_buffer) {
        area : 3.75 ;
    }
}
