# synthesis and the router, with the command lines that the Makefile runs

SYNTHESIS = gatesyn
ROUTER = laypnr

synthesis_run = $(SYNTHESIS) tools/synthesis.tcl
router_run = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit
