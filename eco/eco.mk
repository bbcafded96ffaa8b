# -----------------------------------------------------------------------------
# eco.mk  Release 1.2: the patched sources and the metal-only ECO on 1.1
# -----------------------------------------------------------------------------

# The RTL, reference model and testbench of 1.2 are copies of rtl/, model/
# and tb/ with the patches of eco/ applied; the committed folders stay as
# in 1.1, and tb/ stays equal to the locked testbench.

ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

INPUTS_eco_sources = $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/* tb/*.sv)) $(ECO_PATCHES)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	rm -f $(ECO_SRC)/tb/pending
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	date -u > $@
