# a stage follows the content of its inputs, not their dates: its stamp holds their checksums and
# is rewritten only when one of them changes
.PHONY: content-changed
content-changed:

define content_stamp
$(1): content-changed $(2)
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
