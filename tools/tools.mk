# Tool commands used by the Makefile

SYNTH_CMD   = gatesyn
PNR_CMD     = laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEW_CMD    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
STREAM_CMD  = klayout -zz -r
SIGNOFF_CMD = signoff

# Synthesis runs the team's script; the layout stages take plain OpenROAD scripts with hooks from here.
SYNTH_SCRIPT = tools/synth.tcl
HOOK_DIR     = tools/hooks
