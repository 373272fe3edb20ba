#!/usr/bin/env perl
# perl tools/equiv_ports.pl PORT.. < NETLIST > COPY: the named outputs of the first module become wires
use strict;
use warnings;

local $/;
my $text = <STDIN>;
for my $port (@ARGV) {
  my $count = 0;
  $count += $text =~ s/(module\s+\S+\s*\([^;]*?)\b\Q$port\E\b\s*,\s*/$1/s;
  $count += $text =~ s/(module\s+\S+\s*\([^;]*?),\s*\b\Q$port\E\b\s*\)/$1)/s;
  $count += $text =~ s/^(\s*)output(\s+\[[^\]]*\])?\s+\Q$port\E\s*;/$1wire$2 $port;/m;
  die "output $port not found in the module header and declarations\n" if $count != 2;
}
print $text;
