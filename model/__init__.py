"""Bit-exact reference model of Anabatic-SYNC."""
