"""Forwarding lookup reference model"""

from model import encode, fib, probes, rules, trie
