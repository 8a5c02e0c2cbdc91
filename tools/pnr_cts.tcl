# Tree options of the router's own builder: a skew bound between flops and
# no useful skew, so that the tree is built for skew and repair fixes timing.
set tree_options [list -max_skew $clock_tree_skew -useful_skew 0]
