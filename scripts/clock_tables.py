#!/usr/bin/env python3
"""Tables of runs/clock_tree.rst from the clock tree script's table.

Usage: scripts/clock_tables.py build/own/clock_tree/clock_tree.txt

Reads the tab-separated table that scripts/clock_tree.sh writes (level,
mode, corner, clock, group, sinks, min, mean, max, skew) and prints the
partition's, the flat func view's, and the flat capture and shift views'
tables in reStructuredText, slow / fast in each cell. The tables of each
release section of runs/clock_tree.rst were written by this script from
that release's clean run. It fails on a missing row.
"""
import sys
rows=[l.rstrip('\n').split('\t') for l in open(sys.argv[1]) if not l.startswith('level')]
d={}
for r in rows:
    lv,mode,corner,clk,grp,n,lo,mean,hi,sk=r
    c='slow' if corner.startswith('slow') else 'fast'
    d[(lv,mode,clk,grp,c)]=(int(n),float(lo),float(mean),float(hi),float(sk))
names={'all':'all','top':"top's own",'part0':'partition 0','part1':'partition 1','part2':'partition 2','part3':'partition 3','pin_registers':'pin registers','bypass':'bypass','memories':'SRAM pins','fabric':'fabric'}
def table(lv,mode,items):
    out=[]
    hdr=['clock','registers','count','min','mean','max','skew']
    lines=[]
    for clk,grp in items:
        if (lv,mode,clk,grp,'slow') not in d or (lv,mode,clk,grp,'fast') not in d:
            sys.exit('clock_tables: no row for %s %s %s %s' % (lv,mode,clk,grp))
        s=d[(lv,mode,clk,grp,'slow')]; f=d[(lv,mode,clk,grp,'fast')]
        lines.append(['``%s``'%clk, names.get(grp,grp), '{:,}'.format(s[0])]+['%.3f / %.3f'%(s[i],f[i]) for i in (1,2,3,4)])
    w=[max(len(hdr[i]),max(len(l[i]) for l in lines)) for i in range(7)]
    w=[max(x,13) if i>=3 else x for i,x in enumerate(w)]
    sep='  '.join('='*x for x in w)
    out.append(sep)
    out.append('  '.join(h.ljust(w[i]) for i,h in enumerate(hdr)).rstrip())
    out.append('  '.join(('' if i<3 else 'slow / fast').ljust(w[i]) for i in range(7)).rstrip())
    out.append(sep)
    for l in lines: out.append('  '.join(l[i].ljust(w[i]) for i in range(7)).rstrip())
    out.append(sep)
    return '\n'.join(out)
print(table('prml_part','func',[('clk','all'),('clk','memories')]))
print()
print(table('flat','func',[('clk_sample',g) for g in ['all','top','part0','part1','part2','part3','pin_registers','bypass','memories']]+[('clk_fabric','top')]))
print()
items=[('clk_scan','top'),('scan_top','top'),('scan_top','fabric'),('scan_top','pin_registers'),('scan_top','memories')]
for k in range(4): items+= [('scan_part%d'%k,'part%d'%k),('scan_part%d'%k,'bypass')]
print(table('flat','capture',items))
print()
print(table('flat','shift',items))
