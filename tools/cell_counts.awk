# Cell counts

# Add up each cell line of the report: count, area and cell name
$3 ~ /^sg13g2_/ || $3 ~ /^RM_/ {
    count = $1
    area = $2
    cells += count
    if ($3 ~ /^RM_/) { macros += count; macro_area += area; next }
    cell_area += area
    if ($3 ~ /^sg13g2_(buf|dlygate)/) buffers += count
    else if ($3 ~ /^sg13g2_tie/) ties += count
    else if ($3 ~ /^sg13g2_s?df/) { registers += count; logic += count }
    else if ($3 ~ /^sg13g2_(s?lgcp|dl)/) { gates += count; logic += count }
    else logic += count
}

END {
    printf "cells %d\n", cells
    printf "macros %d\n", macros
    printf "standard_cells %d\n", cells - macros
    printf "buffers %d\n", buffers
    printf "ties %d\n", ties
    printf "logic_cells %d\n", logic
    printf "registers %d\n", registers
    printf "combinational_cells %d\n", logic - registers - gates
    printf "latches_and_clock_gates %d\n", gates
    printf "standard_cell_area_um2 %.1f\n", cell_area
    printf "macro_area_um2 %.1f\n", macro_area
}
