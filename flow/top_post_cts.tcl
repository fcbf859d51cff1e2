# After the top's clock tree: the tree's balance (flow/top_tree_balance.tcl),
# then the shared steps (flow/post_cts.tcl). The balance comes before the
# constraints are read again, because their port budgets count from the
# register nearest the mean arrival, which the balance moves.
source flow/top_tree_balance.tcl
source flow/post_cts.tcl
