# release 1.2: release 1.1's function with clock gates and macro clock gates, laid out anew at both levels
# on release 1.1's floorplan. Its sources are release 1.1's with this release's patches on a copy.
R12_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
R12_BUILD = $(abspath $(or $(BUILD),$(R12_ROOT)/build))/r12
R12_PATCH_DIR ?= $(R12_ROOT)/eco/r1.2
R12_PATCHES = $(sort $(wildcard $(R12_PATCH_DIR)/*.patch))
R12_SRC = $(R12_BUILD)/src

$(eval $(call content_stamp,$(R12_BUILD)/stamps/src.md5,$(R12_PATCHES) $(R11_SRC)/patched.md5))

$(R12_SRC)/patched.md5: $(R12_BUILD)/stamps/src.md5
	@test -n "$(R12_PATCHES)" || { echo "no patch in $(R12_PATCH_DIR)"; exit 1; }
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R12_SRC)
	for patch in $(R12_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R12_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R12_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r12-src
r12-src: $(R11_SRC)/patched.md5 $(R12_SRC)/patched.md5
