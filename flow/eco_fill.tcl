# Fill every row around the taps, with no decap whose metal could meet a
# wire. Rows beside SLVT cells need fill of their own implant.
source [file join [file dirname [info script]] common.tcl]

read_db $build/eco_$::env(ECO_LAST).odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/eco.odb
