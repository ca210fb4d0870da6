# keep the including makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 2
MODEL_CC := gcc -O2 -mcx16 -pthread
MODEL_TIMEOUT := timeout 300

.PHONY: model model-python model-python-negative model-cases model-messages model-pipeline model-negative

# the verifiers run one after another because each takes two threads
model: model-python model-python-negative model-cases model-messages .WAIT model-pipeline .WAIT model-negative

model-python:
	cd model && python3 test_model.py

# the self-test must fail on a copy with one wrong rotation constant
model-python-negative:
	rm -rf $(MODEL_BUILD)/wrong_constant
	mkdir -p $(MODEL_BUILD)/wrong_constant
	cp model/sfm_model.py model/gen_h3.py model/test_model.py $(MODEL_BUILD)/wrong_constant/
	sed -i 's/rotl(v1, 13)/rotl(v1, 12)/' $(MODEL_BUILD)/wrong_constant/sfm_model.py
	grep -q 'rotl(v1, 12)' $(MODEL_BUILD)/wrong_constant/sfm_model.py
	! (cd $(MODEL_BUILD)/wrong_constant && python3 test_model.py)

model-cases:
	mkdir -p $(MODEL_BUILD)
	python3 model/gen_cases.py $(MODEL_BUILD)/cookie_vectors.hex
	cmp $(MODEL_BUILD)/cookie_vectors.hex tests/cases/cookie_vectors.hex

$(MODEL_BUILD)/sketch_messages.m: model/murphi/sketch_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/bank_pipeline.m: model/murphi/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# variants that must fail, each switched by one constant
$(MODEL_BUILD)/sketch_messages_arrival_order.m: model/murphi/sketch_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  DELIVER_IN_TAG_ORDER: true;/  DELIVER_IN_TAG_ORDER: false;/' $< > $@
	grep -q 'DELIVER_IN_TAG_ORDER: false' $@

$(MODEL_BUILD)/bank_pipeline_no_written.m: model/murphi/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FORWARD_REGISTERS: 3;/  FORWARD_REGISTERS: 2;/' $< > $@
	grep -q 'FORWARD_REGISTERS: 2' $@

$(MODEL_BUILD)/bank_pipeline_update_only.m: model/murphi/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FORWARD_REGISTERS: 3;/  FORWARD_REGISTERS: 1;/' $< > $@
	grep -q 'FORWARD_REGISTERS: 1' $@

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# a verifier passes only with a complete search inside five minutes
model-messages: $(MODEL_BUILD)/sketch_messages.verifier
	$(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/sketch_messages.log
	grep -q 'No error found' $(MODEL_BUILD)/sketch_messages.log
	sed -n '/State Space Explored/,+2p' $(MODEL_BUILD)/sketch_messages.log

model-pipeline: $(MODEL_BUILD)/bank_pipeline.verifier
	$(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/bank_pipeline.log
	grep -q 'No error found' $(MODEL_BUILD)/bank_pipeline.log
	sed -n '/State Space Explored/,+2p' $(MODEL_BUILD)/bank_pipeline.log

# Each variant must end with its own error. Delivery in arrival order breaks the tag order when a
# second bank answers first. Without the written register an update three cycles after another to
# the same word reads the word on the edge that writes it, and with the update register alone the
# same happens two cycles after.
model-negative: $(MODEL_BUILD)/sketch_messages_arrival_order.verifier \
                $(MODEL_BUILD)/bank_pipeline_no_written.verifier \
                $(MODEL_BUILD)/bank_pipeline_update_only.verifier
	! $(MODEL_TIMEOUT) $(MODEL_BUILD)/sketch_messages_arrival_order.verifier \
	  > $(MODEL_BUILD)/sketch_messages_arrival_order.log
	grep -q 'response delivered out of tag order' $(MODEL_BUILD)/sketch_messages_arrival_order.log
	! $(MODEL_TIMEOUT) $(MODEL_BUILD)/bank_pipeline_no_written.verifier > $(MODEL_BUILD)/bank_pipeline_no_written.log
	grep -q 'read value corrupted by a write on the same edge' $(MODEL_BUILD)/bank_pipeline_no_written.log
	! $(MODEL_TIMEOUT) $(MODEL_BUILD)/bank_pipeline_update_only.verifier > $(MODEL_BUILD)/bank_pipeline_update_only.log
	grep -q 'read value corrupted by a write on the same edge' $(MODEL_BUILD)/bank_pipeline_update_only.log

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
