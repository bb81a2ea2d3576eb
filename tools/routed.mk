#----------------------------------------------------------------------------
# Equivalence of each level's last routed netlist with its RTL (eqcheck)
#   make eq-routed [REVISION=base|final]
# The netlist is written from the latest routed database of the level. The job
# is the synthesis one, with the routed netlist in place of synth.v. At the top
# the partitions stay black boxes, compared at their pins.
#----------------------------------------------------------------------------

# the latest routed database, from the list that the flow check reads (signoff.mk)
routed_odb = $(firstword $(wildcard $(call routed_odbs,$(1))) no-routed-database-of-$(1))

.PHONY: eq-routed eq-routed-quad eq-routed-sfu eq-routed-top
eq-routed: eq-routed-quad eq-routed-sfu eq-routed-top

# $(1) top, $(2) level folder, $(3) design JSON
define run_eqcheck_routed
	rm -rf $(2)/routed_eq
	mkdir -p $(2)/routed_eq
	test -f $(call routed_odb,$(1))
	STAGE_ODB=$(call routed_odb,$(1)) NETLIST=$(abspath $(2))/routed_eq/synth.v \
		$(PNR_SHELL) scripts/routed_netlist.tcl > $(2)/routed_eq/netlist.log 2>&1
	cp -r $(2)/hints $(2)/routed_eq/hints
	$(call run_eqcheck,$(1),$(2)/routed_eq,$(3))
endef

eq-routed-quad:
	$(call run_eqcheck_routed,smrf_quad,$(BUILD)/$(REVISION)/smrf_quad,designs/base/smrf_quad.json)

eq-routed-sfu:
	$(call run_eqcheck_routed,smrf_sfu,$(BUILD)/$(REVISION)/smrf_sfu,designs/base/smrf_sfu.json)

eq-routed-top:
	$(call run_eqcheck_routed,smrf,$(BUILD)/$(REVISION)/smrf,designs/base/smrf.json)
