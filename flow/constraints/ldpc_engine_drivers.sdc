# Engine partition port drivers

# Drive every input, the clock too, as a top repeater beside the partition
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
