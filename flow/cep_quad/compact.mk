# The same area as base at a lower aspect: 1,326 sites give 144 rows at the
# starting density, so the die stays under the partition's area goal.
export DIE_WIDTH = 646.1
