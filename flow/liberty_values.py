"""Shared by the views stage's Liberty scripts: rewrite every number inside the quoted strings of a line."""
import re

NUMBER = re.compile(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?')
QUOTED = re.compile(r'"([^"]*)"')


def map_quoted_numbers(line, convert):
    """Return line with each number inside double quotes replaced by convert(value), a string."""
    def rewrite(match):
        return '"' + NUMBER.sub(lambda number: convert(float(number.group(0))), match.group(1)) + '"'
    return QUOTED.sub(rewrite, line)
