"""Bit-exact reference model of the demapper and layered LDPC decoder."""
