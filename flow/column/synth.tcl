yosys -import

# the block is one cell, taken from its committed Liberty view
read_liberty -lib $::env(COLUMN_BLOCK_SLOW_LIB)
read_slang --top $::env(COLUMN_NAME) $::env(COLUMN_RTL)
hierarchy -check -top $::env(COLUMN_NAME)
yosys proc
opt_clean -purge
check -assert

# only the column module and the block instances
select -assert-count 4 t:$::env(COLUMN_BLOCK)
select -assert-count 4 $::env(COLUMN_NAME)/t:*
write_verilog -noattr -noexpr $::env(COLUMN_NETLIST)
