# BASE FINGERPRINT
# The cells of each level's final DEF (name, master, place, orientation),
# hashed, so that a rebuild of a released base can be compared with the
# release before a metal-only ECO starts from it (doc/eco.rst)
.PHONY: base-fingerprint
base-fingerprint: finish-ldpc_core finish-lawsonite_ldpc
	@python3 scripts/base_fingerprint.py --def ldpc_core=$(BUILD)/ldpc_core/final/ldpc_core.def \
	  --def lawsonite_ldpc=$(BUILD)/lawsonite_ldpc/final/lawsonite_ldpc.def
