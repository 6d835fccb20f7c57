# place and route
PNR = laypnr
PNR_HOOKS = tools/pnr_hooks.tcl

# the levels run one after the other, so each run takes all eight threads
PNR_THREADS = 8
PNR_RUN = PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
