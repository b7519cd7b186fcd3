# release 1.1: the wait limits, made on release 1.0's routed databases. Its sources are the frozen ones
# with release 1.0's patches and then its own, on a copy; nothing of release 1.0 is changed.
R11_BUILD = $(abspath $(or $(BUILD),$(ECO_ROOT)/build))/eco11
R11_PATCH_DIR ?= $(ECO_ROOT)/eco/r1.1
R11_PATCHES = $(sort $(wildcard $(R11_PATCH_DIR)/*.patch))

R11_SRC = $(R11_BUILD)/src

$(eval $(call content_stamp,$(R11_BUILD)/stamps/src.md5,$(R11_PATCHES) $(ECO_SRC)/patched.md5))

$(R11_SRC)/patched.md5: $(R11_BUILD)/stamps/src.md5
	@test -n "$(R11_PATCHES)" || { echo "no patch in $(R11_PATCH_DIR)"; exit 1; }
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R11_SRC)
	for patch in $(R11_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R11_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(R11_SRC) && find rtl tb -type f | LC_ALL=C sort | xargs md5sum > $@

.PHONY: r11-src
r11-src: $(R11_SRC)/patched.md5
