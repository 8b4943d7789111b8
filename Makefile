# ============================================================================
# Makefile
# Builds, checks and hands off both levels
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4

.PHONY: all
all: place

-include flow/tess_tile/tile.mk
-include flow/tess/top.mk
