# Top port drivers

# Drive every input, the clocks too, as a neighbour's repeater
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
