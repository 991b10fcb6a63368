# ============================================================================
# Makefile  Builds and runs the Murphi models with rumur
# ============================================================================

MODELS  := oht_frame_protocol oht_frame_protocol_window3 oht_context_pipeline
BUILD   ?= $(CURDIR)/../../build/murphi
THREADS ?= 2

RUMUR   ?= rumur
CC      ?= cc

# Stuck detection flags a state with no rule enabled. Each model keeps a rule
# enabled once its cells are delivered, so only a real deadlock is reported.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --value-type int32_t
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# The frame protocol again at a window of 3, where 2^16 is not a multiple of
# the window and the slot must be counted from the head. At this size no cell
# can complete two checks, so that cover is removed.
$(BUILD)/oht_frame_protocol_window3.m: oht_frame_protocol.m | $(BUILD)
	sed -e 's/^  WINDOW:       4;/  WINDOW:       3;/' -e '/two checks from one cell/d' $< > $@
	grep -q "^  WINDOW:       3;" $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only when the verifier reports no error.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -E "cover|states," $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
