# Full-length rate and latency runs of the rate_* streams on the testbench, outside CI

RATE_CHECK := tb/top/rate_check.py

# budgets of the specification: M lookups/s, M updates/s, us, us, and the host's time-out in us
RATE_LOOKUP_MIN ?= 10
RATE_UPDATE_MIN ?= 2
RATE_HIT_LATENCY_MAX ?= 1.5
RATE_RELOCK_MAX ?= 100
RATE_UPDATE_LATENCY_MAX ?= 100

# shortest steady window in us, and further options (--runs, --check-only)
RATE_WINDOW_MIN ?= 100
RATE_OPTIONS ?=

.PHONY: $(addprefix rate-,$(VARIANTS))

$(addprefix rate-,$(VARIANTS)): rate-%: tb-%
	python3 $(RATE_CHECK) --sim $(TB_OUT)/$*/short/tb_$* --variant $* --cases tests/cases \
	    --logs $(TB_OUT)/$*/short/rate --jobs $(TB_JOBS) \
	    --lookup-min $(RATE_LOOKUP_MIN) --update-min $(RATE_UPDATE_MIN) \
	    --latency-max $(RATE_HIT_LATENCY_MAX) --relock-max $(RATE_RELOCK_MAX) \
	    --update-latency-max $(RATE_UPDATE_LATENCY_MAX) \
	    --window-min $(RATE_WINDOW_MIN) $(RATE_OPTIONS)

# D's mirror runs alone: the miss load with mirrored updates and the partner's records,
# once plain and once with a retrain of the mirror link
.PHONY: rate-mirror
rate-mirror: tb-D
	python3 $(RATE_CHECK) --sim $(TB_OUT)/D/short/tb_D --variant D --cases tests/cases \
	    --logs $(TB_OUT)/D/short/rate --jobs $(TB_JOBS) --runs mirror,mirror-relock \
	    --lookup-min $(RATE_LOOKUP_MIN) --update-min $(RATE_UPDATE_MIN) \
	    --latency-max $(RATE_HIT_LATENCY_MAX) --relock-max $(RATE_RELOCK_MAX) \
	    --update-latency-max $(RATE_UPDATE_LATENCY_MAX) \
	    --window-min $(RATE_WINDOW_MIN)

# the update mix alone, and in D its mirror run with the partner's mix
RATE_MIX_RUNS_S := mix,mix-paced
RATE_MIX_RUNS_D := mix,mix-paced,mirror-mix

.PHONY: $(addprefix rate-mix-,$(VARIANTS))
$(addprefix rate-mix-,$(VARIANTS)): rate-mix-%: tb-%
	python3 $(RATE_CHECK) --sim $(TB_OUT)/$*/short/tb_$* --variant $* --cases tests/cases \
	    --logs $(TB_OUT)/$*/short/rate --jobs $(TB_JOBS) --runs $(RATE_MIX_RUNS_$*) \
	    --lookup-min $(RATE_LOOKUP_MIN) --update-min $(RATE_UPDATE_MIN) \
	    --latency-max $(RATE_HIT_LATENCY_MAX) --relock-max $(RATE_RELOCK_MAX) \
	    --update-latency-max $(RATE_UPDATE_LATENCY_MAX) \
	    --window-min $(RATE_WINDOW_MIN)
