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

    # Verdict line after the result lines, and the exit status
    def finish(self, check, subject):
        checks = sum(1 for line in self.lines if line.startswith(("PASS", "FAIL")))
        if self.failed:
            print("%s: FAIL, %d of %d checks failed on %s" % (check, self.failed, checks, subject))
            return 1
        print("%s: PASS, %d checks on %s" % (check, checks, subject))
        return 0
