# ============================================================================
# check_result.py
# Result lines of the view checks
# ============================================================================


class Result:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def expect(self, condition, name, detail):
        self.lines.append(("PASS  " if condition else "FAIL  ") + "%s: %s" % (name, detail))
        self.failed += 0 if condition else 1

    def note(self, detail):
        self.lines.append("note  " + detail)

    def total(self, detail):
        self.lines.append("total " + detail)
