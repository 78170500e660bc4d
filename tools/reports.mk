# the router as the project's reports run it

REPORT_THREADS ?= 4

report_router = laypnr -no_init -no_splash -threads $(REPORT_THREADS) -exit
