from .chip import Ambiguity, Chip
from .datapath import all_bins


def simulate(scenario):
    """Runs the model on a case's pins; returns the stimulus, the chip state, the bins and the ring words."""
    stimulus = scenario.build()
    chip = Chip(stimulus)
    chip.run()
    bins = all_bins(stimulus, chip)
    return stimulus, chip, bins, chip.ring_out


__all__ = ["Ambiguity", "Chip", "simulate"]
