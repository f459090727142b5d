# The simulator of the four-state run after reset; included by the Makefile
POPPY ?= poppy

# Four states from an unknown start, with the kit's cell models untimed
FOUR_STATE_SIM = $(POPPY) sim --seed 1 -nospecify --threads $(CHECK_THREADS)
