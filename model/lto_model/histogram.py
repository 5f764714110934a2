BINS = 256
COUNT_MAX = (1 << 32) - 1


def bin_of(error):
    if not -128 <= error <= 127:
        raise ValueError(f"slicer error {error} outside 8 bits")
    return error + 128


class Histogram:
    def __init__(self):
        self.bins = [0] * BINS

    def update(self, error):
        index = bin_of(error)
        self.bins[index] = min(self.bins[index] + 1, COUNT_MAX)
        return index

    def read(self, index):
        return self.bins[index]

    def read_and_clear(self, index):
        value = self.bins[index]
        self.bins[index] = 0
        return value
