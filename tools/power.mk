# Power and supply-grid analysis, included by the Makefile

# OpenROAD's own power analysis and grid solver
POWER_ANALYSIS ?= openroad -no_init -no_splash -exit
