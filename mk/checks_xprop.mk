# Four-state reset check in Icarus

XPROP_BUILD ?= build/xprop

.PHONY: check-xprop check-xprop-mutants

check-xprop:
	checks/xprop/run.sh $(XPROP_BUILD)

# Mutants: each is the RTL with the reset of one valid, state or gated
# register removed, and each must fail with that register or its output
# named. They are not part of check-xprop.
XPROP_MUTANTS := nal_tvalid_no_reset bvalid_no_reset slice_state_no_reset coef_gate_no_reset

nal_tvalid_no_reset.file := rtl/packer_output.sv
nal_tvalid_no_reset.edit := /^      occupied <= 3.d0;$$/d
nal_tvalid_no_reset.message := UNKNOWN output nal0_tvalid

bvalid_no_reset.file := rtl/regs.sv
bvalid_no_reset.edit := /^    if (!rst_n) begin$$/{n;/^      axil_bvalid <= 1.b0;$$/d;}
bvalid_no_reset.message := UNKNOWN output axil_bvalid

slice_state_no_reset.file := rtl/slice_ctrl.sv
slice_state_no_reset.edit := /^    if (!rst_n) begin$$/{n;/^      state <= S_NEXT;$$/d;}
slice_state_no_reset.message := UNKNOWN register u_engine0.u_slice_ctrl.state

coef_gate_no_reset.file := rtl/coef_buffer.sv
coef_gate_no_reset.edit := s/ || !rst_n),$$/),/
coef_gate_no_reset.message := UNKNOWN register u_engine0.u_binarizer.u_residual.g_buffer[0].u_buffer.significant

check-xprop-mutants: $(XPROP_MUTANTS:%=check-xprop-mutant-%)

check-xprop-mutant-%:
	@mkdir -p $(XPROP_BUILD)/mutant-$*
	sed '$($*.edit)' $($*.file) > $(XPROP_BUILD)/mutant-$*/$(notdir $($*.file))
	@! cmp -s $($*.file) $(XPROP_BUILD)/mutant-$*/$(notdir $($*.file)) \
	  || { echo "mutant $*: edit did not apply"; exit 1; }
	sed 's|^$($*.file)$$|$(abspath $(XPROP_BUILD))/mutant-$*/$(notdir $($*.file))|' rtl/files.f \
	  > $(XPROP_BUILD)/mutant-$*/files.f
	@grep -q '^$(abspath $(XPROP_BUILD))/mutant-$*/' $(XPROP_BUILD)/mutant-$*/files.f \
	  || { echo "mutant $*: file list still names $($*.file)"; exit 1; }
	@! checks/xprop/run.sh $(XPROP_BUILD)/mutant-$* $(abspath $(XPROP_BUILD))/mutant-$*/files.f \
	  > $(XPROP_BUILD)/mutant-$*/run.log 2>&1 \
	  || { tail -n 20 $(XPROP_BUILD)/mutant-$*/run.log; echo "mutant $*: not caught"; exit 1; }
	@grep -q '^CHECK xprop FAIL ' $(XPROP_BUILD)/mutant-$*/run.log \
	  || { echo "mutant $*: no FAIL verdict"; exit 1; }
	@grep -qF '$($*.message)' $(XPROP_BUILD)/mutant-$*/run.log \
	  || { echo "mutant $*: failed without '$($*.message)'"; exit 1; }
	@grep -E 'UNKNOWN|^CHECK' $(XPROP_BUILD)/mutant-$*/run.log
	@echo "mutant $*: caught"
