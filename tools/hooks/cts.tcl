# Clock tree settings of the router

# Bound the skew, since the tree builder otherwise spends skew on timing and
# the top's flat timing then sees it at the partition's port registers.
lappend cts_args -max_skew 30
