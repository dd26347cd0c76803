# neighbouring logic drives every input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
