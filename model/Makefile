# ----------------------------------------------------------------------
#  Makefile   Murphi models of ordering, replay and RMW pipelines
# ----------------------------------------------------------------------

HERE  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(HERE)/../build/model)
RUN   := bash $(HERE)/run_model.sh

.PHONY: all model model-bad tools clean

all: model

model:
	@$(RUN) $(HERE)/txe_messages.m $(BUILD)
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD)

# Each broken variant must fail, and for the stated reason
model-bad:
	@$(RUN) $(HERE)/txe_messages.m $(BUILD) BUG 1 \
	  'another segment|out of segment order|out of order'
	@$(RUN) $(HERE)/txe_messages.m $(BUILD) BUG 2 '^deadlock$$'
	@$(RUN) $(HERE)/txe_messages.m $(BUILD) BUG 3 'no free job entry'
	@$(RUN) $(HERE)/txe_messages.m $(BUILD) BUG 4 \
	  'out of segment order|Send left before the Writes'
	@$(RUN) $(HERE)/txe_messages.m $(BUILD) BUG 5 \
	  'another segment|out of order'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) BUG 1 \
	  'no FRAG write lost|missed a FRAG write|wrong fragment|no fragment'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) BUG 2 \
	  'no CTX write lost|missing an earlier write|missed an indirect write'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) BUG 3 \
	  'missed a FRAG write|wrong fragment|no fragment'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) BUG 4 'wrong fragment|no fragment'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) BUG 5 \
	  'missed a FRAG write|wrong fragment|no fragment'
	@$(RUN) $(HERE)/txe_rmw.m $(BUILD) SEQ_CHECK true 'older than the stated lag'

tools:
	apt-get install -y rumur

clean:
	rm -rf $(BUILD)
