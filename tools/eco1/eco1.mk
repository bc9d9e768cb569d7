# ============================================================================
# eco1.mk : equivalence job of the ECO top for eqcheck
# ============================================================================

# The top's job names both clock ports and holds the test inputs off. The
# ECO's netlist keeps the structure of release 1.0 and not that of the
# patched RTL's synthesis, so the job gives no synthesis hints.
#   $(call equiv_top_job,LIBERTY FILES,JOB)
equiv_top_job     = sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(1),'$(lib)')))]|" \
                        -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
                        tools/eqcheck_top.yaml > $(2)
