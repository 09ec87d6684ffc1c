"""Reads the statements of one section of a DEF file, for the project's own DEF checks.

Revision B's DEF comparison reads COMPONENTS and SPECIALNETS with it, the views check COMPONENTS
and PINS.
"""


class DefError(Exception):
    """A section that is missing or not closed, an empty statement, or one without its ';'."""


def words_of(line):
    """The words of a line, with brackets and ';' standing as words of their own."""
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Section:
    """One section of a DEF file, such as COMPONENTS, PINS or SPECIALNETS.

    Iterating yields (line number, words) for each statement, its words up to the ';' that ends
    it, and the line number that of its first word. Once the section's first line is read,
    `announced` holds the count that this line gives.
    """

    def __init__(self, path, name):
        self.path = path
        self.name = name
        self.announced = None

    def __iter__(self):
        inside = False
        words = []
        first = None
        with open(self.path) as design:
            for number, line in enumerate(design, 1):
                # Lines before the section are only looked at, not split
                if not inside and not line.lstrip().startswith(self.name):
                    continue
                line_words = words_of(line)
                if not inside:
                    if line_words[:1] == [self.name]:
                        inside = True
                        self.announced = self.count(line_words, number)
                    continue
                if line_words[:2] == ["END", self.name]:
                    if words:
                        raise DefError(f"{self.path}:{number}: statement without ';' before END {self.name}")
                    return
                for word in line_words:
                    if word == ";":
                        if not words:
                            raise DefError(f"{self.path}:{number}: empty statement in {self.name}")
                        yield first, words
                        words = []
                    else:
                        if not words:
                            first = number
                        words.append(word)
        if inside:
            raise DefError(f"{self.path}: {self.name} section is not closed")
        raise DefError(f"{self.path}: no {self.name} section")

    def count(self, line_words, number):
        if len(line_words) != 3 or line_words[2] != ";" or not line_words[1].isdigit():
            raise DefError(f"{self.path}:{number}: '{self.name} count ;' expected")
        return int(line_words[1])
