# TOOLS
THREADS ?= 4

SYNTHESIZE = tools/synthesize.sh
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = tools/equivalence.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
