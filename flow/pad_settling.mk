# Output pad settling

# Transistor-level runs of the 30 mA pad's output stage into the board's load
# at the slow corner. They take about 10 s each and stay out of CI.
PAD_SETTLING_OUT ?= build/pad_settling
PAD_SETTLING_SCRIPTS := scripts/pad_settling
PAD_SETTLING_SPICEINIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit
PAD_SETTLING_TIMEOUT ?= 900

# Runs and their deck options. The first two are the speed grades, the rest
# show how far the figures move with the input ramp, the step and the load.
PAD_SETTLING_RUNS := 125 100 125-ramp-0.2 125-ramp-1.0 125-step-1 125-load-10.15
pad_settling_125 := --period 8
pad_settling_100 := --period 10
pad_settling_125-ramp-0.2 := --period 8 --ramp 0.2
pad_settling_125-ramp-1.0 := --period 8 --ramp 1.0
pad_settling_125-step-1 := --period 8 --step 1.0
pad_settling_125-load-10.15 := --period 8 --load 10.15
pad_settling_125-diodes := --period 8 --pad-diodes

# One run: $(call pad_settling_run,NAME)
pad_settling_run = \
	dir=$(PAD_SETTLING_OUT)/$(1); mkdir -p $$dir; cp $(PAD_SETTLING_SPICEINIT) $$dir/.spiceinit; \
	echo "pad-settling: run pad-settling-$(1)"; \
	python3 $(PAD_SETTLING_SCRIPTS)/make_deck.py $(pad_settling_$(1)) --deck $$dir/deck.cir \
		--edges $$dir/edges.json --waves waves.txt; \
	rm -f $$dir/waves.txt; \
	( cd $$dir && PDK=ihp-sg13g2 OMP_NUM_THREADS=$(THREADS) timeout $(PAD_SETTLING_TIMEOUT) ngspice -b deck.cir > ngspice.log 2>&1 ) \
		|| { echo "pad-settling: the simulator stopped on pad-settling-$(1), see $$dir/ngspice.log"; exit 1; }; \
	! grep -E 'aborted|Timestep too small' $$dir/ngspice.log \
		|| { echo "pad-settling: pad-settling-$(1) did not converge"; exit 1; }; \
	python3 $(PAD_SETTLING_SCRIPTS)/measure.py --run pad-settling-$(1) --waves $$dir/waves.txt \
		--edges $$dir/edges.json --json $$dir/result.json | tee $$dir/measure.txt

.PHONY: pad-settling pad-settling-bad-input pad-settling-diodes
pad-settling:
	$(foreach run,$(PAD_SETTLING_RUNS),$(call pad_settling_run,$(run))$(newline))
	$(MAKE) --no-print-directory pad-settling-bad-input

# Measure damaged copies of run 125's waveform, each of which must fail: the
# clock pad held low from 177 to 183 ns, which hides the crossings of the
# rise at 176.25 ns and the fall after it, and the waveform cut at 150 ns.
pad-settling-bad-input:
	dir=$(PAD_SETTLING_OUT)/125; bad=$(PAD_SETTLING_OUT)/bad-input; mkdir -p $$bad; \
	awk 'NR > 1 && $$1 > 177e-9 && $$1 < 183e-9 { $$3 = 0 } { print }' $$dir/waves.txt > $$bad/missing.txt; \
	awk 'NR == 1 || $$1 < 150e-9' $$dir/waves.txt > $$bad/short.txt; \
	for wave in missing short; do \
		if python3 $(PAD_SETTLING_SCRIPTS)/measure.py --run bad-input-$$wave --waves $$bad/$$wave.txt \
			--edges $$dir/edges.json > $$bad/$$wave.log 2>&1; then \
			echo "pad-settling-bad-input: $$wave waveform passed"; exit 1; fi; \
		echo "pad-settling-bad-input: $$wave waveform fails as it must: $$(tail -1 $$bad/$$wave.log)"; \
	done

# The kit's pad diodes added to run 125, which does not finish in the time-out
pad-settling-diodes:
	$(call pad_settling_run,125-diodes)

define newline


endef
