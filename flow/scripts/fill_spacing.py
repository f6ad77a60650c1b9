"""Fill tiles kept apart: each new tile is compared with every tile kept before it.

Boxes are (left, bottom, right, top) in database units. Two tiles are too near
when they are less than the gap apart in both x and y, so a pair at a diagonal
counts by its larger gap, which is stricter than a Euclidean spacing rule.
Overlapping and abutting tiles are too near. Kept tiles are found through a
grid of square buckets.
"""


class KeptTiles:
    def __init__(self, gap, bucket):
        if gap <= 0 or bucket <= 0:
            raise ValueError("gap and bucket must be positive")
        self.gap = gap
        self.bucket = bucket
        self.buckets = {}
        self.count = 0

    def _keys(self, box, margin):
        left, bottom, right, top = box
        for bx in range((left - margin) // self.bucket, (right + margin) // self.bucket + 1):
            for by in range((bottom - margin) // self.bucket, (top + margin) // self.bucket + 1):
                yield bx, by

    def too_near(self, box):
        left, bottom, right, top = box
        for key in self._keys(box, self.gap):
            for o_left, o_bottom, o_right, o_top in self.buckets.get(key, ()):
                if (max(left - o_right, o_left - right) < self.gap
                        and max(bottom - o_top, o_bottom - top) < self.gap):
                    return True
        return False

    def add(self, box):
        for key in self._keys(box, 0):
            self.buckets.setdefault(key, []).append(box)
        self.count += 1

    def keep(self, box):
        """Keep the box if it is apart from every kept one; True if kept."""
        if self.too_near(box):
            return False
        self.add(box)
        return True
