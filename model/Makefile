# Protocol models

export BUILD := ../build/model
export THREADS := 2
export TIME_LIMIT := 300

MESSAGE_FAULTS := 1 2 3 4 5 6 7 8
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11

.PHONY: model faults

model:
	./check.sh messages
	./check.sh pipeline

# Run every planted fault, and fail at the end if one was not caught
faults:
	@status=0; \
	for fault in $(MESSAGE_FAULTS); do ./check.sh messages $$fault || status=1; done; \
	for fault in $(PIPELINE_FAULTS); do ./check.sh pipeline $$fault || status=1; done; \
	exit $$status
