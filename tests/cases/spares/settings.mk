# Spare mix of the spare-check test layout

export SPARE_CELLS = flop:SDFHx1_ASAP7_75t_R:1 clock_gate:ICGx1_ASAP7_75t_R:1 \
  nand:NAND2x1_ASAP7_75t_R:1 inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1
export SPARE_TIES = TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
export SPARE_REACH = 16
