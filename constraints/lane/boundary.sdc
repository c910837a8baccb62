# Lane boundary

# Drivers and loads of the top. The timing views are written without this
# file, because a driver on the clock port would count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
