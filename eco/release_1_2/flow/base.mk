# ----------------------------------------------------------------------------
# base.mk
# Release 1.1 base layers, built from their own commit
# ----------------------------------------------------------------------------

# Release 1.2 is a metal-only change on the base layers of release 1.1. The
# base is built from release 1.1's own commit, in a checkout of its own under
# the build folder, by that commit's Makefile, so that later changes to this
# tree's RTL and flow scripts cannot reach it. The nested build gets a clean
# environment, because this Makefile exports stage settings that would
# otherwise override the base's own.
BASE_COMMIT := 1fdbf515821809397521f7192dcbc9b85d028486
BASE_DIR    := $(BUILD)/base
BASE_SRC    := $(BASE_DIR)/rdec-1.1
BASE_FINAL  := $(BASE_SRC)/build/flow/final
BASE_ODB    := $(BASE_FINAL)/rdec_final.odb
BASE_DEF    := $(BASE_FINAL)/rdec_final.def
BASE_V      := $(BASE_FINAL)/rdec_final.v
BASE_GDS    := $(BASE_FINAL)/rdec_final.gds
BASE_ENV    := env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TMPDIR=$${TMPDIR:-/tmp} \
               FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE"

.PHONY: base

base: $(BASE_ODB) $(BASE_DEF)

# The checkout is made once for a commit; a new commit replaces it
$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(BASE_DIR)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SRC) && \
	  git clone -q --no-checkout . $(BASE_SRC) && \
	  git -C $(BASE_SRC) -c advice.detachedHead=false checkout -q $(BASE_COMMIT) && \
	  echo $(BASE_COMMIT) > $@ && echo "base: checked out $(BASE_COMMIT)"; \
	fi

# The nested make decides by its own content stamps what to rebuild
$(BASE_ODB) $(BASE_DEF) $(BASE_V) $(BASE_GDS) &: $(BASE_DIR)/commit.txt FORCE
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	( cd $(BASE_SRC) && $(BASE_ENV) make final ) > $(LOG_DIR)/base.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	printf '%-16s %6d s  exit %d\n' base $$((end - start)) $$status | tee -a $(LOG_DIR)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOG_DIR)/base.log; exit $$status; fi
