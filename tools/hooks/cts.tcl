# The tree builder spends skew on timing unless bounded. flow/cts.tcl balances the region trees against each
# other, so the builder's own balancing between them is left off.
set ::tree_options {-max_skew 60 -max_slew 60 -no_tree_balance}
