# ===========================================================================
# bhaktapur_eq.py : block-level reference model
# ===========================================================================

from eq_capture import Capture
from eq_extrinsic import decoder_return, llr_count, pack, unpack
from eq_trellis import trellis_burst
from eq_whiten import front_block, front_cycles


class Block:
    """One radio block of one timeslot from its start to its end."""

    def __init__(self, slot, tsc, iterations, bursts):
        self.slot = slot
        self.tsc = tsc
        self.iterations = iterations
        self.present = sum(1 << b for b in range(4) if bursts[b] is not None)

        self.modulation, self.whitened, self.params = front_block(bursts, tsc)
        self.front_cycles = front_cycles(bursts, tsc)
        for b in range(4):
            assert (self.params[b][0] & 1) == (self.present >> b & 1)

        self.extrinsic = []
        self.apriori = None
        self.ended = False

    def length(self):
        return llr_count(self.modulation)

    def run_pass(self):
        """Equalize the next pass and return its extrinsic words."""
        assert not self.ended and len(self.extrinsic) <= self.iterations
        llrs = []
        for b in range(4):
            if not self.present >> b & 1:
                llrs.append(None)
                continue
            apriori = None if self.apriori is None else self.apriori[b]
            llrs.append(trellis_burst(self.whitened[b], self.params[b], apriori))
        words = pack(llrs, self.modulation)
        self.extrinsic.append(words)
        if len(self.extrinsic) > self.iterations:
            self.ended = True
        return words

    def give_return(self, words):
        """Decoder return for the last pass; a wrong length gives no a priori."""
        if words is not None and len(words) == self.length():
            self.apriori = unpack(words, self.modulation)
        else:
            self.apriori = None

    def run(self, decoder=decoder_return, passes=None):
        """Run passes until the block ends, or until `passes` have run.

        A decoder that answers None leaves the block to its time-out."""
        while not self.ended and (passes is None or len(self.extrinsic) < passes):
            words = self.run_pass()
            if self.ended:
                break
            answer = decoder(words)
            if answer is None:
                self.ended = True
                break
            self.give_return(answer)
        return self


class BhaktapurEq:
    """Capture, block starts and block ends of both timeslots."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.capture = Capture()
        self.blocks = [None, None]
        self.iterations = 3
        self.tsc = [0, 0]

    def burst(self, slot, index, words, length=None):
        """Send one burst and return the block that it starts, if any."""
        seen = len(self.capture.events)
        self.capture.burst(slot, index, words, length)
        if ("captured", 4 * slot + 3) in self.capture.events[seen:]:
            return self.start_block(slot)
        return None

    def reset_fe(self):
        self.capture.reset_fe()

    def start_block(self, slot):
        """Block start on burst 3 captured or on BLOCK_WAIT expiry."""
        assert self.blocks[slot] is None
        bursts = self.capture.take(slot)
        block = Block(slot, self.tsc[slot], self.iterations, bursts)
        self.blocks[slot] = block
        return block

    def end_block(self, slot):
        self.capture.release(slot)
        self.blocks[slot] = None

    def bist(self):
        for slot in range(2):
            if self.blocks[slot] is not None:
                self.end_block(slot)
