"""snezka-dpd bit-exact model and double-precision twin."""
