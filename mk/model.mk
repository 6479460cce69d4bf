# =============================================================================
# model.mk : Murphi protocol models and their broken variants
# =============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16

# -----------------------------------------------------------------------------
# Runs: name, source, constant settings, expected outcome, word of the error
# -----------------------------------------------------------------------------

MODEL_RUNS := \
  link                   link      -                                         pass   -        \
  link_no_nak_repeat     link      NAK_REPEAT=false                          caught finishes \
  link_no_relock_nak     link      NAK_ON_RELOCK=false                       caught finishes \
  link_no_restart        link      LINK_RESTART=false                        caught agree    \
  link_no_restart_stale  link      LINK_RESTART=false,AGREEMENT_CHECK=false  caught window   \
  link_slow_far_side     link      FAST_FAR_SIDE=false                       caught order    \
  pipeline               pipeline  -                                         pass   -        \
  pipeline_shared_group  pipeline  SHARED_GROUP=true                         pass   -        \
  pipeline_no_bank_age   pipeline  BANK_AGE=false                            pass   -        \
  pipeline_no_mask       pipeline  READY_MASK=false                          caught timing   \
  pipeline_short_trtw    pipeline  TRTW=2                                    caught overlap

# The pipeline has no idle rule, so its finished state repeats itself.
# Deadlock is checked there by the liveness property instead.
link_FLAGS     :=
pipeline_FLAGS := --deadlock-detection off

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

.PHONY: model

model:
	@mkdir -p $(MODEL_BUILD)
	@set -- $(MODEL_RUNS); failed=0; \
	printf '%-24s %-7s %-8s %12s %8s\n' run expect result states seconds; \
	while [ $$# -ge 5 ]; do \
	  name=$$1; source=$$2; settings=$$3; expect=$$4; word=$$5; shift 5; \
	  file=$(MODEL_BUILD)/$$name.m; \
	  cp $(MODEL_DIR)/$$source.m $$file; \
	  for setting in $$(echo $$settings | tr ',' ' '); do \
	    [ "$$setting" = - ] && continue; \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^\(  $$key *\): [^;]*;/\1: $$value;/" $$file; \
	    grep -q "^  $$key *: $$value;" $$file || { echo "$$name: no constant $$key"; failed=1; continue 2; }; \
	  done; \
	  case $$source in link) flags="$(link_FLAGS)";; *) flags="$(pipeline_FLAGS)";; esac; \
	  threads=$(MODEL_THREADS); [ $$expect = caught ] && threads=1; \
	  rumur --threads $$threads $$flags $$file -o $(MODEL_BUILD)/$$name.c && \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { echo "$$name: build failed"; failed=1; continue; }; \
	  start=$$(date +%s%N); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.out 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s%N) 'BEGIN { print (b - a) / 1e9 }'); \
	  states=$$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.out | tail -1); \
	  case $$code in 0) result=pass;; 1) result=caught;; 124) result=timeout;; *) result=crash;; esac; \
	  printf '%-24s %-7s %-8s %12s %8.1f\n' $$name $$expect $$result "$$states" $$seconds; \
	  if [ $$result = caught ]; then \
	    error=$$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock' $(MODEL_BUILD)/$$name.out | head -1); \
	    echo "    $$error" | sed 's/\s\+/ /g'; \
	    case "$$error" in *$$word*) ;; *) result=other;; esac; \
	  fi; \
	  [ $$result = $$expect ] || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "model: FAIL (traces in $(MODEL_BUILD)/*.out)"; exit 1; }; \
	echo "model: PASS"
