// Release 5.046 of the simulator drops stores to a variable around a loop
// whose body calls a non-inlined method (its issue 7921), and every waiting
// loop in the bench class is one. That pass leaves public variables alone, so
// every bench variable is made public. The block itself is not affected.
`verilator_config
public_flat_rw -module "crossbeam_stab_tb" -var "*"
public_flat_rw -module "testbench" -var "*"
public_flat_rw -module "testbench" -function "*" -var "*"
