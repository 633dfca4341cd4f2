# MASKS
# The per-layer digests of the release 2.2 GDS are the record of its masks
# (masks/release-2.0.txt and release-2.1.txt stay as the records of the
# earlier masks, checked from the commits of those releases).
# A metal-only fix on it may change Metal1 to Metal5 and Via1 to Via4 only:
# mask-compare holds every other layer of the fix's GDS (MASK_GDS) to the
# record and XORs it against the base GDS. In sign-off, mask-record-check
# shows that the layout built from this checkout has the recorded masks.
MASK_DIR ?= build/masks
MASK_GDS ?= build/flow/final.gds
MASK_BASE_GDS ?= build/flow/final.gds
MASK_RECORD := masks/release-2.2.txt
MASK_FREE := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py

.PHONY: mask-compare mask-record mask-record-check mask-bad-inputs mask-bad-inputs-small
test: mask-bad-inputs-small

mask-compare:
	@test -f $(MASK_GDS) || { echo "mask compare: $(MASK_GDS) does not exist"; exit 1; }
	@test -f $(MASK_BASE_GDS) || { echo "mask compare: $(MASK_BASE_GDS) does not exist"; exit 1; }
	$(MASK_LAYERS) compare $(MASK_GDS) --digests $(MASK_RECORD) --base $(MASK_BASE_GDS) --free $(MASK_FREE) \
		--figures $(MASK_DIR)/compare.txt

# The record is written again only from the release 2.2 layout; MASK_SOURCE
# names its commit in the header.
MASK_SOURCE ?=
mask-record:
	@test -f $(MASK_BASE_GDS) || { echo "mask record: $(MASK_BASE_GDS) does not exist"; exit 1; }
	@test -n "$(MASK_SOURCE)" || { echo "mask record: MASK_SOURCE names no commit"; exit 1; }
	$(MASK_LAYERS) digest $(MASK_BASE_GDS) --source "$(MASK_SOURCE)" --out $(MASK_RECORD)

# Every layer's digest, shape count and area must equal the record's; the
# header, which names the source, is left out of the comparison.
mask-record-check:
	@test -f $(MASK_BASE_GDS) || { echo "mask record check: $(MASK_BASE_GDS) does not exist"; exit 1; }
	mkdir -p $(MASK_DIR)
	$(MASK_LAYERS) digest $(MASK_BASE_GDS) --source "build of this checkout" --out $(MASK_DIR)/built.txt
	grep -v '^#' $(MASK_RECORD) > $(MASK_DIR)/recorded_layers.txt
	grep -v '^#' $(MASK_DIR)/built.txt > $(MASK_DIR)/built_layers.txt
	diff $(MASK_DIR)/recorded_layers.txt $(MASK_DIR)/built_layers.txt > $(MASK_DIR)/record_check.txt \
		|| { echo "mask record check: the built GDS differs from $(MASK_RECORD):"; head -20 $(MASK_DIR)/record_check.txt; exit 1; }
	grep -vc '^#' $(MASK_RECORD) | xargs echo "mask record check: layers equal to the record:"

# Called from signoff, the mask checks wait for the final GDS.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
mask-record-check mask-bad-inputs: | $(FLOW_DIR)/final.gds
endif

# CHECKS OF THE MASK COMPARE
# A contact or an active shape moved by one grid step must fail and name its
# layer, and an extra Metal2 wire must pass and show in the XOR.
MASK_BAD_DIR := $(MASK_DIR)/bad
MASK_SMALL_DIR := $(MASK_DIR)/small
MASK_SMALL_RECORD := tests/cases/mask_sample_digests.txt

define mask_refused
	! $(MASK_LAYERS) compare $(1) --digests $(2) --base $(3) --free $(MASK_FREE) --pending /dev/null > $(1:.gds=.txt)
	grep -q '^FAIL  mask-$(4)\.drawing  .* differs from the record' $(1:.gds=.txt)
	grep -q '^FAIL  mask-xor  1 fixed layers differ from .*: $(4)\.drawing (' $(1:.gds=.txt)
	test "$$(grep -c '^FAIL' $(1:.gds=.txt))" = 2
endef

define mask_accepted
	$(MASK_LAYERS) compare $(1) --digests $(2) --base $(3) --free $(MASK_FREE) --pending /dev/null > $(1:.gds=.txt)
	grep -q '^note: free layer numbers .*, 1 free layers differ from the record: Metal2\.drawing$$' $(1:.gds=.txt)
	grep -q '^note:   10/0 *Metal2\.drawing *free  XOR' $(1:.gds=.txt)
endef

mask-bad-inputs:
	@test -f $(MASK_BASE_GDS) || { echo "mask bad inputs: $(MASK_BASE_GDS) does not exist"; exit 1; }
	mkdir -p $(MASK_BAD_DIR)
	$(MASK_LAYERS) mutate $(MASK_BASE_GDS) $(MASK_BAD_DIR)/cont_moved.gds --move Cont
	$(call mask_refused,$(MASK_BAD_DIR)/cont_moved.gds,$(MASK_RECORD),$(MASK_BASE_GDS),Cont)
	$(MASK_LAYERS) mutate $(MASK_BASE_GDS) $(MASK_BAD_DIR)/activ_moved.gds --move Activ
	$(call mask_refused,$(MASK_BAD_DIR)/activ_moved.gds,$(MASK_RECORD),$(MASK_BASE_GDS),Activ)
	$(MASK_LAYERS) mutate $(MASK_BASE_GDS) $(MASK_BAD_DIR)/metal2_wire.gds --add-wire Metal2
	$(call mask_accepted,$(MASK_BAD_DIR)/metal2_wire.gds,$(MASK_RECORD),$(MASK_BASE_GDS))
	! $(MAKE) --no-print-directory mask-record-check MASK_BASE_GDS=$(MASK_BAD_DIR)/cont_moved.gds MASK_DIR=$(MASK_BAD_DIR)/record \
		> $(MASK_BAD_DIR)/record_check.txt 2>&1
	grep -q '^mask record check: the built GDS differs' $(MASK_BAD_DIR)/record_check.txt
	grep -q 'Cont.drawing' $(MASK_BAD_DIR)/record_check.txt

# The small layout is drawn by the script itself, so CI runs these without a
# layout build. Its digests are committed, which also holds the digest to
# the same result on every machine.
mask-bad-inputs-small:
	mkdir -p $(MASK_SMALL_DIR)
	$(MASK_LAYERS) sample $(MASK_SMALL_DIR)/sample.gds
	$(MASK_LAYERS) compare $(MASK_SMALL_DIR)/sample.gds --digests $(MASK_SMALL_RECORD) --base $(MASK_SMALL_DIR)/sample.gds \
		--free $(MASK_FREE) --pending /dev/null > $(MASK_SMALL_DIR)/sample.txt
	$(MASK_LAYERS) mutate $(MASK_SMALL_DIR)/sample.gds $(MASK_SMALL_DIR)/cont_moved.gds --move Cont
	$(call mask_refused,$(MASK_SMALL_DIR)/cont_moved.gds,$(MASK_SMALL_RECORD),$(MASK_SMALL_DIR)/sample.gds,Cont)
	$(MASK_LAYERS) mutate $(MASK_SMALL_DIR)/sample.gds $(MASK_SMALL_DIR)/activ_moved.gds --move Activ
	$(call mask_refused,$(MASK_SMALL_DIR)/activ_moved.gds,$(MASK_SMALL_RECORD),$(MASK_SMALL_DIR)/sample.gds,Activ)
	$(MASK_LAYERS) mutate $(MASK_SMALL_DIR)/sample.gds $(MASK_SMALL_DIR)/metal2_wire.gds --add-wire Metal2
	$(call mask_accepted,$(MASK_SMALL_DIR)/metal2_wire.gds,$(MASK_SMALL_RECORD),$(MASK_SMALL_DIR)/sample.gds)
