# quadrants from the partition outline W_b x H_b: the inner corner lies at (W_b + north channel,
# 2 H_b + arm channel + pin strip), and the die is the bounding box of the L
TOP_NORTH_CHANNEL = 49.95
TOP_ARM_CHANNEL = 10.8
TOP_PIN_STRIP = 10.8
TOP_OUTLINE = $(shell awk -v n=$(TOP_NORTH_CHANNEL) -v c=$(TOP_ARM_CHANNEL) -v s=$(TOP_PIN_STRIP) \
  '/^ *SIZE/ {x = $$2 + n; y = 2 * $$4 + c + s; printf "%.3f %.3f %.3f %.3f", x, y, x + $$2, y + 2 * $$4 + c; exit}' \
  $(TOP_BANK_VIEWS)/kvc_bank.lef)
TOP_INNER_CORNER = $(wordlist 1,2,$(TOP_OUTLINE))
TOP_DIE = 0 0 $(wordlist 3,4,$(TOP_OUTLINE))
