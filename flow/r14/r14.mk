# release 1.4: CTRL bit 1 switches the fill overrun reports. Its sources are release 1.3's with this
# release's RTL patch; the change is made later as a metal-only change on release 1.3's routed top.
R14_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
R14_BUILD = $(abspath $(or $(BUILD),$(R14_ROOT)/build))/r14
R14_PATCH_DIR ?= $(R14_ROOT)/eco/r1.4
R14_PATCHES = $(sort $(wildcard $(R14_PATCH_DIR)/*.patch))
R14_SRC = $(R14_BUILD)/src

$(eval $(call content_stamp,$(R14_BUILD)/stamps/src.md5,$(R14_PATCHES) $(R13_SRC)/patched.md5))

$(R14_SRC)/patched.md5: $(R14_BUILD)/stamps/src.md5
	@test -n "$(R14_PATCHES)" || { echo "no patch in $(R14_PATCH_DIR)"; exit 1; }
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R14_SRC)
	for patch in $(R14_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R14_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R14_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r14-src
r14-src: r13-src $(R14_SRC)/patched.md5
