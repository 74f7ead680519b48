# The router's tree builder takes its slew aim and a skew bound as options; without the bound it spends skew on timing.
set clock_tree_options [list -max_slew $clock_max_slew -max_skew $clock_max_skew]
