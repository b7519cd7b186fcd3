# release 1.3's unit bench of the move generator's matcher, in the simulator on the release's sources. It
# judges every cycle's match against the specification's rule, which no port of the top shows reliably.
.PHONY: r13-match
r13-match: r13-src
	cd $(R13_ROOT) && $(BENCH_SIM) --design designs/kvc_move_match_r13.json --out $(R13_BUILD)/match
