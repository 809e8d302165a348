# Command line of the hand-off sessions

# laypnr writes and reads back the hand-off views, on a share of the machine's threads
HANDOFF_THREADS ?= 4
HANDOFF_RUN = $(PNR_CMD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
