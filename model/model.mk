MODEL_OUT     ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_RUN      = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) sh model/run.sh

.PHONY: model model-clean

model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	@# allocator cycle, two pages, reserve 0: overflow reachable and counted
	@$(MODEL_RUN) alloc_r0 allocator_cycle pass \
	    N_PAGES=2 RESERVE=0 MAX_HITS=5
	@# allocator cycle, default reserve (2 + 2): needs 5 pages to be reachable
	@$(MODEL_RUN) alloc_rdef allocator_cycle pass \
	    N_PAGES=5 RESERVE=4 MAX_HITS=6
	@# one page below the default reserve is still enough
	@$(MODEL_RUN) alloc_rmin allocator_cycle pass \
	    N_PAGES=4 RESERVE=3 R_DEFAULT=3 MAX_HITS=6
	@# two pages below is not: the no-overflow property must fail
	@$(MODEL_RUN) alloc_rlow allocator_cycle \
	    'invariant "default reserve: never overflow" failed' \
	    N_PAGES=4 RESERVE=2 R_DEFAULT=2 MAX_HITS=6
	@# messages, default reserve (2): never overflow
	@$(MODEL_RUN) msg_rdef drb_messages pass \
	    RESERVE=2 MAX_HITS=3 MAX_TOTAL=5
	@# messages, reserve 0: overflow reachable and counted
	@$(MODEL_RUN) msg_r0 drb_messages pass \
	    RESERVE=0 MAX_HITS=3 MAX_TOTAL=5
	@# revised write path, two pages, no reserve: discards reached and counted
	@$(MODEL_RUN) wp_r0 write_path pass \
	    N_PAGES=2 MAX_HITS=4 MARGIN=0 SLICE_TERM=0
	@# three pages: second open pages and blocked words
	@$(MODEL_RUN) wp_q3 write_path pass \
	    N_PAGES=3 MAX_HITS=4 MARGIN=0 SLICE_TERM=0
	@# two rows a bank, so levels of P and Q differ within a page
	@$(MODEL_RUN) wp_rows2 write_path pass \
	    ROWS=2 N_PAGES=2 MAX_HITS=4 MARGIN=0 SLICE_TERM=0
	@# default reserve (margin 4 and the need): never discard
	@$(MODEL_RUN) wp_rdef write_path pass \
	    N_PAGES=6 MAX_HITS=4 MARGIN=4 SLICE_TERM=1
	@# the need alone is enough at this size
	@$(MODEL_RUN) wp_need write_path pass \
	    N_PAGES=4 MAX_HITS=4 MARGIN=0 SLICE_TERM=1 M_DEFAULT=0
	@# no reserve at all: the no-discard property must fail
	@$(MODEL_RUN) wp_nores write_path \
	    'invariant "default reserve: no hit discarded" failed' \
	    N_PAGES=2 MAX_HITS=4 MARGIN=0 SLICE_TERM=0 M_DEFAULT=0
	@# a buffer below its depth holds P2 without a blocked word
	@$(MODEL_RUN) wp_d2 write_path 'P2 holds with no word blocked' \
	    DEPTH=2 N_PAGES=2 MAX_HITS=4
	@echo "model: all runs as expected (summary: $(MODEL_OUT)/summary.txt)"

model-clean:
	rm -rf $(MODEL_OUT)
