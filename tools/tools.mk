FLOW_THREADS ?= 4

SYNTHESIS = gatesyn
SYNTHESIS_RUN = $(SYNTHESIS) tools/synth.tcl

LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit

# commands of the layout tool's own, sourced by the flow's stages
FLOW_HOOKS = tools/hooks

# the tree builder trades skew for slack unless bounded, and builds pin latencies as real skew only when asked
FLOW_CTS_ARGS = -max_skew 0.25 -latency_as_skew

GDS = klayout
GDS_RUN = $(GDS) -b -r

VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(FLOW_THREADS) -no_splash -exit

IMAGE = convert
IMAGE_RUN = $(IMAGE)

SDC_SOURCE_DIR = /opt/signoff

# liberty reader of the hand-off check
LIBERTY_TIMER = sta
STA_RUN = $(LIBERTY_TIMER) -no_splash -exit
