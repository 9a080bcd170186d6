# The block's RTL stays in the coverage check. Left out with [[coverage.exclude]], it leaves
# only the column's file, which holds no procedure, and the command then finds nothing to
# measure. The column's runs reach the line and branch bars on the block's RTL as well.

[[mutants.keep]]
module = "cranesbill_mis"
reason = "the block and its units are judged for mutants by the block's own bench at its own level, on the same RTL files"
