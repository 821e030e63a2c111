FOUR_STATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_CELL_MODELS := bench
FOUR_STATE_THREADS := 1
RESET_X_ORDERS := together staggered reverse

# Four-state reset check of a source tree: $(call reset_x_check,SOURCE_DIR,OUTPUT_DIR).
# Every control output must be known after the reset hold, for each release order.
define reset_x_check
CELL_MODELS=$(FOUR_STATE_CELL_MODELS) CELL_DIR=$(FOUR_STATE_CELL_DIR) THREADS=$(FOUR_STATE_THREADS) \
  tools/four_state.sh $(1) $(2) $(RESET_X_ORDERS)
endef
