# ==============================================================================
# picture.py
# Layout picture over a database's die area
# ==============================================================================
import numpy
import odb

from png import write_png


class Picture:
    def __init__(self, db_path, width, window=None):
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, db_path)
        self.block = self.database.getChip().getBlock()
        self.die = self.block.getDieArea()
        # A window in um draws part of the die
        if window:
            dbu = self.block.getDbUnitsPerMicron()
            self.die = odb.Rect(*(round(value * dbu) for value in window))
        self.width = width
        self.scale = width / self.die.dx()
        self.height = int(self.die.dy() * self.scale) + 1
        self.image = numpy.full((self.height, width, 3), 255, dtype=numpy.uint8)

    def fill(self, x1, y1, x2, y2, colour, grow=0):
        left = max(0, int((x1 - self.die.xMin()) * self.scale) - grow)
        right = min(self.width, int((x2 - self.die.xMin()) * self.scale) + 1 + grow)
        bottom = max(0, int((y1 - self.die.yMin()) * self.scale) - grow)
        top = min(self.height, int((y2 - self.die.yMin()) * self.scale) + 1 + grow)
        if left >= right or bottom >= top:
            return
        self.image[self.height - top:self.height - bottom, left:right] = colour

    def fill_box(self, box, colour, grow=0):
        self.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour, grow)

    def save(self, path):
        # Outline
        self.image[0, :] = self.image[-1, :] = self.image[:, 0] = self.image[:, -1] = (0, 0, 0)
        write_png(path, self.image)
