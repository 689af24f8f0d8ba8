# Tool commands used by the Makefile

SYNTH_CMD   = gatesyn
PNR_CMD     = laypnr -no_init -no_splash -threads $(THREADS) -exit
# A timing session of the layout tool with a given thread count. The integrator's read-back of the views runs
# here, because openroad's timer passes only the falling clock edge through the kit's ICGx1 model when the gate's
# scan enable is held at 1 (scan_shift), and then finds no rising edge at the gated registers.
PNR_SESSION = laypnr -no_init -no_splash -threads $(1) -exit
VIEW_CMD    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
STREAM_CMD  = klayout -zz -r
SIGNOFF_CMD = signoff

# Synthesis runs the team's script; the layout stages take plain OpenROAD scripts with hooks from here.
SYNTH_SCRIPT = tools/synth.tcl
HOOK_DIR     = tools/hooks
