`verilator_config
// Verilator 5.046 drops stores to a variable around a loop whose body calls a
// non-inlined method (its issue 7921), which every waiting loop in the bench
// class is. Public variables are left alone by that pass, so every bench
// variable is made public. The block itself is not affected.
public_flat_rw -module "crossbeam_stab_tb" -var "*"
public_flat_rw -module "testbench" -var "*"
public_flat_rw -module "testbench" -function "*" -var "*"
