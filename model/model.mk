MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 3 --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_SECONDS := 300

# $(1) run, $(2) model, $(3) constants as NAME=VALUE, $(4) expected error or empty.
# A run that expects an error passes only on that error, so a time-out, a
# crash or a different error fails it.
define model_run
$(MODEL_BUILD)/$(1).log: model/$(2).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach c,$(3),-e 's/^  $(firstword $(subst =, ,$(c))): .*;/  $(subst =,: ,$(c));/') model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1).bin $(MODEL_BUILD)/$(1).c
	status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1).bin > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	if [ -z "$(4)" ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).out; \
	else \
	  [ $$$$status -eq 1 ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).out; \
	fi || { echo "model run $(1) failed, status $$$$status"; tail -5 $(MODEL_BUILD)/$(1).out; exit 1; }
	mv $(MODEL_BUILD)/$(1).out $(MODEL_BUILD)/$(1).log
	grep 'states,' $(MODEL_BUILD)/$(1).log

MODEL_LOGS += $(MODEL_BUILD)/$(1).log
endef

# proofs
$(eval $(call model_run,messages,messages,,))
$(eval $(call model_run,messages_tick,messages,PACKETS=1 TICKING=true,))
$(eval $(call model_run,pipeline,pipeline,,))

# readings of the documents that the message model disproves
$(eval $(call model_run,messages_v1,messages,VARIANT=1,maker enabled again while it still owns a slot))
$(eval $(call model_run,messages_v2,messages,VARIANT=2,slot written out of the order of its records))
$(eval $(call model_run,messages_v3,messages,VARIANT=3 PACKETS=1 TICKING=true,slot written by the walk and another agent at once))
$(eval $(call model_run,messages_v4,messages,VARIANT=4,message rejected against a configuration still ahead of it))
$(eval $(call model_run,messages_v5,messages,VARIANT=5,walk ended with a slot of a swept maker))
$(eval $(call model_run,messages_v6,messages,VARIANT=6,execution granted inside a commit))
$(eval $(call model_run,messages_v7,messages,VARIANT=7,out of the order))
$(eval $(call model_run,messages_v8,messages,VARIANT=8,execution record belongs to the owner of its slot))

# stalls and forwarding paths removed from the pipeline model
$(eval $(call model_run,pipeline_v1,pipeline,VARIANT=1,series total differs from the sequential order))
$(eval $(call model_run,pipeline_v2,pipeline,VARIANT=2,series total differs from the sequential order))
$(eval $(call model_run,pipeline_v3,pipeline,VARIANT=3,slot read misses a write-back))
$(eval $(call model_run,pipeline_v5,pipeline,VARIANT=5,read and write-back meet in one bank))
$(eval $(call model_run,pipeline_v6,pipeline,VARIANT=6,contracts total differs from the sequential order))
$(eval $(call model_run,pipeline_v7,pipeline,VARIANT=7,contracts total differs from the sequential order))
$(eval $(call model_run,pipeline_v8,pipeline,VARIANT=8,contracts total differs from the sequential order))
$(eval $(call model_run,pipeline_v9,pipeline,VARIANT=9,contracts total differs from the sequential order))
$(eval $(call model_run,pipeline_v10,pipeline,VARIANT=10,execution after a trip granted))
$(eval $(call model_run,pipeline_v12,pipeline,VARIANT=12,series count equals the slots with a record in the window))

.PHONY: model
model: $(MODEL_LOGS)
