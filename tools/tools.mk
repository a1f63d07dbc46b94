FLOW_THREADS ?= 4

SYNTHESIS = gatesyn
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit

VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(FLOW_THREADS) -no_splash -exit

SDC_SOURCE_DIR = /opt/signoff
