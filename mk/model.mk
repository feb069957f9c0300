# Murphi models of the buffer manager and of the frame and credit protocol

MODEL_DIR := $(BUILD)/model
MODEL_SOURCE := $(ROOT)/model/murphi
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16

# sed argument that sets one constant of a model
model_set = -e 's/^  $(1): [^;]*;/  $(1): $(2);/'

# Each run: name, model, settings, verifier threads, and the failure text it must end with (empty for a pass).
# A run writes its settings and the verifier's output to $(MODEL_DIR)/NAME.log.
define model_run
MODEL_LOGS += $(MODEL_DIR)/$(1).log

$(MODEL_DIR)/$(1).log: $(MODEL_SOURCE)/$(2).m $(ROOT)/mk/model.mk | model_tools
	mkdir -p $(MODEL_DIR)
	sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_DIR)/$(1).m
	rumur --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	sed -n '/^const/,/^type/p' $(MODEL_DIR)/$(1).m > $(MODEL_DIR)/$(1).tmp
	$(if $(5),! $(MODEL_DIR)/$(1) >> $(MODEL_DIR)/$(1).tmp 2>&1,$(MODEL_DIR)/$(1) >> $(MODEL_DIR)/$(1).tmp 2>&1)
	grep -qF '$(if $(5),$(5),No error found)' $(MODEL_DIR)/$(1).tmp
	mv $(MODEL_DIR)/$(1).tmp $$@
	@echo "model: $(1) $(if $(5),fails as expected: $(5),passes)"; grep 'states, .* rules fired' $$@
endef

# Buffer manager, two sizes
$(eval $(call model_run,buffer_manager,buffer_manager,,$(MODEL_THREADS),))
$(eval $(call model_run,buffer_manager_three_queues,buffer_manager,$(call model_set,QUEUES,3) $(call model_set,CELLS,5) $(call model_set,FRAME_CELLS,2),$(MODEL_THREADS),))

# Buffer manager with one hazard fix removed, or with the link write one slot late, one thread so that the
# trace is the shortest
$(eval $(call model_run,buffer_manager_no_dropped_hop,buffer_manager,$(call model_set,FIX_DROP_LAST_HOP,false),1,chase reads a link word that holds no successor))
$(eval $(call model_run,buffer_manager_no_emptying_enqueue,buffer_manager,$(call model_set,FIX_EMPTYING_ENQUEUE,false),1,queue table holds no head for a nonempty queue))
$(eval $(call model_run,buffer_manager_no_head_forward,buffer_manager,$(call model_set,FIX_HEAD_FORWARD,false),1,grant starts from a cell that is not the queue))
$(eval $(call model_run,buffer_manager_no_s2_s3,buffer_manager,$(call model_set,FIX_EMPTYING_ENQUEUE,false) $(call model_set,FIX_HEAD_FORWARD,false),1,queue table holds no head for a nonempty queue))
$(eval $(call model_run,buffer_manager_no_return_register,buffer_manager,$(call model_set,FIX_RETURN_REGISTER,false),1,recycle FIFO written when full))
$(eval $(call model_run,buffer_manager_late_link_write,buffer_manager,$(call model_set,LATE_LINK_WRITE,true),1,the chase never reads a word with a pending link write))

# Frame and credit protocol, one slice on two planes and two slices on one plane
$(eval $(call model_run,frame_credit,frame_credit,,$(MODEL_THREADS),))
$(eval $(call model_run,frame_credit_two_slices,frame_credit,$(call model_set,SLICES,2) $(call model_set,PLANES,1),$(MODEL_THREADS),))

# Frame and credit protocol with one part of the credit rule removed
$(eval $(call model_run,frame_credit_reset_value,frame_credit,$(call model_set,PLANES,1) $(call model_set,ABSOLUTE_AFTER_RESET,false),1,plane buffer overflow))
$(eval $(call model_run,frame_credit_immediate_request,frame_credit,$(call model_set,PLANES,1) $(call model_set,SETTLE_BEFORE_REQUEST,false),1,no credit is lost or doubled))
$(eval $(call model_run,frame_credit_slow_answer,frame_credit,$(call model_set,PLANES,1) $(call model_set,ANSWER_WITHIN_INTERVAL,false),1,no credit is lost or doubled))

# Frame starts served first come, first served, with no slice owed a frame
$(eval $(call model_run,frame_credit_first_come,frame_credit,$(call model_set,SLICES,2) $(call model_set,PLANES,1) $(call model_set,OWED_FRAME,false),1,a refused slice waits while another slice is granted twice))

.PHONY: model model_tools model_clean

model: $(MODEL_LOGS)
	@echo "model: $(words $(MODEL_LOGS)) runs as expected"

model_tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler for the generated verifiers" >&2; exit 1; }

model_clean:
	rm -rf $(MODEL_DIR)
