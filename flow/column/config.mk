COLUMN_NAME = cranesbill_mis_column
COLUMN_BLOCK = cranesbill_mis
COLUMN_BLOCK_LEF = $(PROJECT_ROOT)/views/cranesbill_mis.lef
COLUMN_BLOCK_GDS = $(PROJECT_ROOT)/build/eco/final/cranesbill_mis.gds
COLUMN_BLOCK_SLOW_LIB = $(PROJECT_ROOT)/views/cranesbill_mis_slow.lib
COLUMN_BLOCK_TYP_LIB = $(PROJECT_ROOT)/views/cranesbill_mis_typ.lib
COLUMN_BLOCK_FAST_LIB = $(PROJECT_ROOT)/views/cranesbill_mis_fast.lib
COLUMN_RTL = $(PROJECT_ROOT)/rtl/cranesbill_mis_column.sv

# margin
# Port buffers go in a row band on the west and east edges and in the north and south margins.
# The east band also holds the clock feed, whose widest cell is its branch buffer.
COLUMN_PORT_BUFFER = sg13g2_buf_4
COLUMN_FEED_BUFFER = sg13g2_buf_16
# leaf sizes tried, of which the feed keeps the one nearest the models' input transition
COLUMN_FEED_LEAVES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# grid
COLUMN_RAIL_WIDTH = 0.44
COLUMN_STRAP_WIDTH = 2.2
COLUMN_STRAP_SPACING = 2.0
COLUMN_STRIPE_WIDTH = 2.0
COLUMN_STRIPE_SPACING = 2.0
COLUMN_STRIPE_PITCH = 75.6

# routing
COLUMN_MIN_ROUTING_LAYER = Metal2
COLUMN_MAX_ROUTING_LAYER = Metal5
