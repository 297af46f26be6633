# ============================================================================
# flow.mk  Tools of the implementation flow and their commands
# ============================================================================

THREADS        = 8

# Synthesis
SYNTHESIS      = gatesyn
SYNTHESIS_RUN  = $(SYNTHESIS) tools/synth.tcl

# Floorplan, placement and routing
LAYOUT         = laypnr
LAYOUT_RUN     = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# GDS merge with KLayout's Python module
GDS_RUN        = $(PYTHON_EXE)

# Pictures
PICTURE        = openroad
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -exit
PICTURE_SCALE  = convert -resize 1000x -colors 64

# Sign-off
SIGNOFF        = signoff
