# release 1.4: the own checks of the metal-only ECO (spare cells, equivalence)
