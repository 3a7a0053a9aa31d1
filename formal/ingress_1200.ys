# the grade's distributor against revision 2's, register for register;
# the recipe copies the sources in and renames the gate's module
read_slang --top rdh_ingress --top rdh_ingress_1200 icg.sv clock_gate.sv gold.sv gate.sv
setattr -mod -unset top
proc
flatten
opt_clean
async2sync
memory
opt -fast
equiv_make rdh_ingress rdh_ingress_1200 equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
