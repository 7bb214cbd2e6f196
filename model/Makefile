# Murphi models of the replay and ordering rules (make -C model, make -C model faults)

BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
RUMURFLAGS ?= --pack-state off --deadlock-detection stuck

ECO := s/^  ECO_FIX : false;/  ECO_FIX : true;/
NO_COLLISION := s/^  COLLISION : 2;/  COLLISION : 0;/
LAST_SLOT := s/^  COLLISION : 2;/  COLLISION : 1;/
ERRATUM := invariant "no replay of a freed row" failed

# Each run names its model, an edit of the model's constants and the expected
# result: pass, or the start of the one error that must be reported. Runs that
# must fail use one thread, so that their traces are the shortest and repeatable,
# unless they name their threads.

events-frozen.model := dtb_events
events-frozen.expect := $(ERRATUM)

events-last-slot.model := dtb_events
events-last-slot.edit := $(LAST_SLOT)
events-last-slot.expect := pass

events-no-collision.model := dtb_events
events-no-collision.edit := $(NO_COLLISION)
events-no-collision.expect := pass

events-eco.model := dtb_events
events-eco.edit := $(ECO)
events-eco.expect := pass

events-early-resume.model := dtb_events
events-early-resume.edit := $(ECO);s/^  EARLY_RESUME : false;/  EARLY_RESUME : true;/
events-early-resume.expect := legal group dropped

events-strict-latency.model := dtb_events
events-strict-latency.edit := $(ECO);s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/
events-strict-latency.expect := pass

events-three-threads.model := dtb_events
events-three-threads.edit := $(ECO);s/^  STRICT_LATENCY : false;/  STRICT_LATENCY : true;/;s/^  THREADS : 2;/  THREADS : 3;/;s/^  SETS : 9;/  SETS : 27;/;s/^  ARBITER_ONLY : false;/  ARBITER_ONLY : true;/
events-three-threads.expect := pass

events-three-threads-tight.model := dtb_events
events-three-threads-tight.edit := $(events-three-threads.edit);s/^  BOUND : 8;/  BOUND : 7;/
events-three-threads-tight.expect := first replay group later than the bound
events-three-threads-tight.threads := $(THREADS)

pipeline-frozen.model := dtb_pipeline
pipeline-frozen.expect := $(ERRATUM)

pipeline-last-slot.model := dtb_pipeline
pipeline-last-slot.edit := $(LAST_SLOT)
pipeline-last-slot.expect := pass

pipeline-no-collision.model := dtb_pipeline
pipeline-no-collision.edit := $(NO_COLLISION)
pipeline-no-collision.expect := pass

pipeline-eco.model := dtb_pipeline
pipeline-eco.edit := $(ECO)
pipeline-eco.expect := pass

RUNS := events-frozen events-last-slot events-no-collision events-eco \
        events-early-resume events-strict-latency events-three-threads \
        events-three-threads-tight \
        pipeline-frozen pipeline-last-slot pipeline-no-collision pipeline-eco

# Deliberate faults on the fixed design, each caught by the named check

fault-keep-ended-group.model := dtb_events
fault-keep-ended-group.edit := $(ECO);s/^  if south.valid & thread\[south.thread\].west = NONE then/  if south.valid then/
fault-keep-ended-group.expect := replay group that rename does not expect

fault-grant-flushed.model := dtb_events
fault-grant-flushed.edit := $(ECO);s/ & thread\[t\].west = NONE;/;/
fault-grant-flushed.expect := grant in the cycle of the partition

fault-no-request-gate.model := dtb_events
fault-no-request-gate.edit := $(ECO);s/phase = RUN) & !thread\[t\].flush_in;/phase = RUN);/
fault-no-request-gate.expect := grant without a group in the stage register

fault-no-empty-group.model := dtb_events
fault-no-empty-group.edit := $(ECO);s/^      s.job_valid := true;/      s.job_valid := !unmatched;/
fault-no-empty-group.expect := invariant "decoder waits only for a replay in flight" failed

fault-no-first-priority.model := dtb_events
fault-no-first-priority.edit := $(ECO);s/^    return fresh(t) & !thread\[t\].empty;/    return false;/
fault-no-first-priority.expect := empty group ahead of a first group with data

fault-no-shift.model := dtb_pipeline
fault-no-shift.edit := $(ECO);s/^      load_stage(true, job_slot);/      load_stage(true, 0);/
fault-no-shift.expect := first group misaligned

fault-no-freed-tag.model := dtb_pipeline
fault-no-freed-tag.edit := $(ECO);s/^    elsif (freed_valid & flush_in.tag = freed_tag)/    elsif (false \& flush_in.tag = freed_tag)/
fault-no-freed-tag.expect := fl_nomatch differs from the flush source

fault-watermark-1.model := dtb_pipeline
fault-watermark-1.edit := $(ECO);s/^  WATERMARK : 2;/  WATERMARK : 1;/
fault-watermark-1.expect := group accepted with the buffer full

fault-stale-sram-out.model := dtb_pipeline
fault-stale-sram-out.edit := $(ECO);s/^    read_next(read_at);$$/    to_read := to_read - 1;/
fault-stale-sram-out.expect := replay out of order

FAULTS := fault-keep-ended-group fault-grant-flushed fault-no-request-gate \
          fault-no-empty-group fault-no-first-priority fault-no-shift \
          fault-no-freed-tag fault-watermark-1 fault-stale-sram-out

.PHONY: all faults $(RUNS) $(FAULTS)

all: $(RUNS)

faults: $(FAULTS)

$(RUNS) $(FAULTS):
	@command -v $(RUMUR) > /dev/null || { echo "$@: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@sed -e '$($@.edit)' $($@.model).m > $(BUILD)/$@.m
	@if [ -n '$($@.edit)' ] && cmp -s $($@.model).m $(BUILD)/$@.m; then echo "$@: edit did not apply"; exit 1; fi
	$(RUMUR) $(RUMURFLAGS) --threads $(or $($@.threads),$(if $(filter pass,$($@.expect))$(filter fault-%,$@),$(THREADS),1)) --quiet --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$@.log); \
	reported=$$(grep -A2 'error trace for the error' $(BUILD)/$@.log | sed -n '3p'); \
	if [ '$($@.expect)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: pass ($$summary)"; \
	  else \
	    echo "$@: FAIL, unexpected error (trace in $(BUILD)/$@.log)"; \
	    echo "$$reported"; \
	    exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && echo "$$reported" | grep -qF -- '$($@.expect)' \
	     && grep -q '^.1 error(s) found' $(BUILD)/$@.log; then \
	  echo "$@: fails as expected:$$reported ($$summary)"; \
	else \
	  echo '$@: FAIL, expected: $($@.expect)' "(log in $(BUILD)/$@.log)"; \
	  echo "$$reported"; \
	  exit 1; \
	fi
