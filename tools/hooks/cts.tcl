# The tree builder spends skew on timing unless bounded. flow/cts.tcl balances the region trees against each
# other, so the builder's own balancing between them is left off. Within a tree the bound is tight, since the
# bank gates' branches otherwise end some 40 ps after the ungated registers beside them, and the hold repair
# pays for that skew.
set ::tree_options {-max_skew 30 -max_slew 70 -no_tree_balance}
