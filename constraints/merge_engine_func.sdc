# Merge engine constraints, functional mode

# Drive every input from a buffer of the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/merge_engine_view.sdc
