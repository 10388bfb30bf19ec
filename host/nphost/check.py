import os
import random
import sys

from . import gen, linear


def import_model():
    """npmodel from the installed path or from model/ beside host/ in the repository."""
    try:
        import npmodel  # noqa: F401
    except ImportError:
        here = os.path.dirname(os.path.abspath(__file__))
        sys.path.insert(0, os.path.join(here, "..", "..", "model"))
    import npmodel.engines
    import npmodel.merge
    import npmodel.packet
    import npmodel.tables
    return npmodel


class ImageLookup:
    """Lookups of a compiled image through the model's engines and merge."""

    def __init__(self, image):
        self.model = import_model()
        self.tables = self.model.tables.Tables.from_image(image)

    def decide(self, context):
        engines = self.model.engines
        tree, _ = engines.walk(self.tables, 0, context)
        flow = engines.flow_probe(self.tables, context)
        dest = engines.dest_probe(self.tables, context)
        return self.model.merge.merge(self.tables, context, tree, flow, dest)

    def rule(self, context) -> int:
        """Winning rule, 0 for no match, -1 for an engine error."""
        decision = self.decide(context)
        return -1 if decision.error else decision.rule


def compare(ruleset, image, packets=10000, seed=1, report=10):
    """Parse random frames, many aimed at rules, and compare the image with the linear
    matcher. Returns (packets, mismatches as (frame, port, expected, got))."""
    model = import_model()
    lookup = ImageLookup(image)
    matcher = linear.LinearMatcher(ruleset)
    generator = getattr(ruleset, "generator", None) or gen.Generator(seed)
    rng = random.Random(seed)
    rules = list(ruleset)
    mismatches = []
    for index in range(packets):
        if rules and index % 4:
            frame = generator.frame_for_rule(rng.choice(rules))
        else:
            frame = generator.frame()
        port = rng.randrange(4)
        context = model.packet.parse(frame, port)
        expected = matcher.match(context.slots)
        got = lookup.rule(context)
        if expected != got:
            mismatches.append((frame, port, expected, got))
            if len(mismatches) >= report:
                break
    return index + 1, mismatches
