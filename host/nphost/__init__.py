from . import compiler, framing, linear, rules, trace
from .compiler import CompileError, Image, compile
from .rules import Rule, RuleError, RuleSet

__all__ = ["compiler", "framing", "linear", "rules", "trace", "CompileError", "Image", "compile",
           "Rule", "RuleError", "RuleSet"]
