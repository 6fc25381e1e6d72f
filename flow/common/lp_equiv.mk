# ----------------------------------------------------------------------------
# lp_equiv.mk
# Clock gated RTL proven against the ECO RTL
# ----------------------------------------------------------------------------

LP_EQUIV_WORK     = build/lp_equiv
LP_EQUIV_JOBS    ?= 4
LP_EQUIV_KIT      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LP_EQUIV_GOLD     = $(LP_EQUIV_WORK)/gold
LP_MENDS          = rtl/lp/mends.patch
LP_EQUIV          = python3 scripts/lp_equiv/lp_equiv.py --jobs $(LP_EQUIV_JOBS) \
                    --gold $(LP_EQUIV_GOLD) --base rtl \
                    --liberty $(LP_EQUIV_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib \
                    --liberty $(LP_EQUIV_KIT)/sg13g2_io_typ_1p2V_3p3V_25C.lib

.PHONY: lp-gold lp-equiv lp-equiv-fails

# The proof's reference is the ECO chip's RTL with the revision's defect
# mends, which the patch gives in the ungated form of the ECO chip's units
lp-gold: eco-rtl
	rm -rf $(LP_EQUIV_GOLD)
	mkdir -p $(LP_EQUIV_GOLD)
	cp $(ECO_RTL_DIR)/*.v $(LP_EQUIV_GOLD)/
	patch -p1 -d $(LP_EQUIV_GOLD) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $(LP_MENDS) > $(LP_EQUIV_WORK)/mends.log 2>&1 \
	    || { cat $(LP_EQUIV_WORK)/mends.log; echo "$(LP_MENDS) does not apply to $(ECO_RTL_DIR)"; exit 1; }

lp-equiv: lp-gold
	mkdir -p $(LP_EQUIV_WORK)
	$(LP_EQUIV) --lp rtl/lp --work $(LP_EQUIV_WORK) | tee $(LP_EQUIV_WORK)/lp_equiv.log
	tail -n 1 $(LP_EQUIV_WORK)/lp_equiv.log | grep -qx "LP_EQUIV PASS"

# The proof must fail on a copy of hb_regs whose event gate leaves out the
# register write, so writing ones no longer clears an event bit.
LP_EQUIV_MUTANT   = $(LP_EQUIV_WORK)/mutant
LP_EQUIV_FAULT    = s/assign event_enable = event_write | (|event_set);/assign event_enable = (|event_set);/

lp-equiv-fails: lp-gold
	rm -rf $(LP_EQUIV_MUTANT)
	mkdir -p $(LP_EQUIV_MUTANT)/rtl
	cp rtl/lp/*.v $(LP_EQUIV_MUTANT)/rtl/
	sed -i '$(LP_EQUIV_FAULT)' $(LP_EQUIV_MUTANT)/rtl/hb_regs.v
	if cmp -s rtl/lp/hb_regs.v $(LP_EQUIV_MUTANT)/rtl/hb_regs.v; then \
	    echo "event gate enable not found in rtl/lp/hb_regs.v, so no fault was made"; exit 1; \
	fi
	if $(LP_EQUIV) --lp $(LP_EQUIV_MUTANT)/rtl --work $(LP_EQUIV_MUTANT)/work hb_regs \
	    > $(LP_EQUIV_MUTANT)/lp_equiv.log 2>&1; then \
	    cat $(LP_EQUIV_MUTANT)/lp_equiv.log; \
	    echo "equivalence proof passed an event gate without the register write"; exit 1; \
	fi
	cat $(LP_EQUIV_MUTANT)/lp_equiv.log
	grep -q "^LP_EQUIV FAIL hb_regs [0-9]* of [0-9]* equiv cells unproven" $(LP_EQUIV_MUTANT)/lp_equiv.log
	grep -q "Unproven .*event_q_gold" $(LP_EQUIV_MUTANT)/lp_equiv.log
