view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank4/req_reuse,flat,95.7,98.3,2.6,
bank,SS,bank input,setup,u_bank7/fill_data[74],flat,103.1,105.9,2.8,
bank,SS,bank input,setup,u_bank7/commit_valid,flat,127.9,129.9,2.0,
bank,SS,bank input,setup,u_bank3/fill_data[37],flat,134.2,136.6,2.4,
bank,SS,bank input,setup,u_bank7/commit_set[0],flat,134.8,137.6,2.8,
bank,SS,bank input,hold,u_bank1/alloc_way[1],flat,160.3,160.3,0.0,
bank,SS,bank input,hold,u_bank1/fill_half,flat,161.9,162.1,0.2,
bank,SS,bank input,hold,u_bank1/snp_tag[21],flat,164.4,164.5,0.1,
bank,SS,bank input,hold,u_bank1/alloc_valid,flat,169.2,170.9,1.7,
bank,SS,bank input,hold,u_bank1/snp_tag[7],flat,169.5,169.4,-0.1,
bank,SS,bank output,setup,u_bank0/win_data[119],flat,32.2,33.6,1.4,
bank,SS,bank output,setup,u_bank0/win_data[97],flat,39.3,37.8,-1.5,
bank,SS,bank output,setup,u_bank0/win_data[56],flat,41.6,37.4,-4.2,
bank,SS,bank output,setup,u_bank0/win_data[194],flat,49.2,46.5,-2.7,
bank,SS,bank output,setup,u_bank0/win_data[160],flat,50.1,49.4,-0.7,
bank,SS,bank output,hold,u_bank1/ret_way[0],flat,141.9,146.8,4.9,
bank,SS,bank output,hold,u_bank1/ret_miss,flat,143.1,146.6,3.5,
bank,SS,bank output,hold,u_bank5/snp_hit,flat,186.2,190.3,4.1,
bank,SS,bank output,hold,u_bank6/win_data[200],flat,201.3,204.0,2.7,
bank,SS,bank output,hold,u_bank6/win_mask[4],flat,205.5,206.3,0.8,
bank,FF,bank input,setup,u_bank7/fill_data[56],flat,467.6,467.9,0.3,
bank,FF,bank input,setup,u_bank7/commit_tag[17],flat,467.7,468.9,1.2,
bank,FF,bank input,setup,u_bank7/commit_tag[7],flat,474.0,475.3,1.3,
bank,FF,bank input,setup,u_bank7/commit_set[0],flat,477.1,478.3,1.2,
bank,FF,bank input,setup,u_bank7/commit_tag[3],flat,478.6,479.5,0.9,
bank,FF,bank input,hold,u_bank1/alloc_way[1],flat,92.5,92.7,0.2,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,92.5,93.5,1.0,
bank,FF,bank input,hold,u_bank2/tag_ptag[17],flat,101.9,101.9,0.0,
bank,FF,bank input,hold,u_bank2/tag_ptag[0],flat,102.9,102.9,0.0,
bank,FF,bank input,hold,u_bank2/alloc_way[1],flat,103.2,103.2,0.0,
bank,FF,bank output,setup,u_bank0/win_data[119],flat,453.0,457.6,4.6,
bank,FF,bank output,setup,u_bank0/win_data[80],flat,453.2,454.1,0.9,
bank,FF,bank output,setup,u_bank0/win_data[230],flat,457.3,457.7,0.4,
bank,FF,bank output,setup,u_bank0/win_data[176],flat,460.9,462.5,1.6,
bank,FF,bank output,setup,u_bank0/win_data[36],flat,465.2,466.9,1.7,
bank,FF,bank output,hold,u_bank1/ret_miss,flat,42.6,44.1,1.5,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,50.5,52.7,2.2,
bank,FF,bank output,hold,u_bank1/ret_way[1],flat,59.6,61.5,1.9,
bank,FF,bank output,hold,u_bank6/win_mask[4],flat,76.3,76.7,0.4,
bank,FF,bank output,hold,u_bank6/win_data[200],flat,82.6,84.0,1.4,
top,SS,fetch input,setup,fetch_req_va[25],routed top,21.1,22.2,1.1,
top,SS,fetch input,hold,fetch_req_va[25],routed top,195.1,195.8,0.7,
top,SS,fetch input,setup,fetch_req_va[46],routed top,21.7,22.9,1.2,
top,SS,fetch input,hold,fetch_req_va[46],routed top,190.6,191.2,0.6,
top,SS,fetch output,setup,fetch_rsp_replay,routed top,236.8,236.4,-0.4,
top,SS,fetch output,hold,fetch_rsp_replay,routed top,326.2,327.8,1.6,
top,SS,fetch output,setup,fetch_rsp_data[111],routed top,285.6,285.2,-0.4,
top,SS,fetch output,hold,fetch_rsp_data[111],routed top,259.2,260.8,1.6,
top,SS,fill input,setup,fill_data[197],routed top,151.6,152.8,1.2,
top,SS,fill input,hold,fill_data[197],routed top,185.8,186.3,0.5,
top,SS,fill input,setup,fill_data[194],routed top,154.9,156.1,1.2,
top,SS,fill input,hold,fill_data[194],routed top,182.1,182.6,0.5,
top,SS,fill output,setup,fill_credit,routed top,385.4,384.8,-0.6,
top,SS,fill output,hold,fill_credit,routed top,244.8,246.4,1.6,
top,SS,snoop input,setup,snoop_addr[32],routed top,244.1,245.3,1.2,
top,SS,snoop input,hold,snoop_addr[32],routed top,128.3,128.9,0.6,
top,SS,snoop input,setup,snoop_addr[11],routed top,244.3,245.5,1.2,
top,SS,snoop input,hold,snoop_addr[11],routed top,128.5,129.1,0.6,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,320.9,320.4,-0.5,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,288.7,290.4,1.7,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,351.4,351.0,-0.4,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,274.3,275.8,1.5,
top,SS,ITLB tag input,setup,itlb_ptag[18],routed top,76.4,77.6,1.2,
top,SS,ITLB tag input,hold,itlb_ptag[18],routed top,130.0,130.6,0.6,
top,SS,ITLB tag input,setup,itlb_ptag[2],routed top,76.9,78.1,1.2,
top,SS,ITLB tag input,hold,itlb_ptag[2],routed top,129.5,130.1,0.6,
top,SS,AXI input,setup,s_axi_araddr[11],routed top,438.1,438.8,0.7,
top,SS,AXI input,hold,s_axi_araddr[11],routed top,53.2,54.0,0.8,
top,SS,AXI input,setup,s_axi_araddr[3],routed top,438.2,438.8,0.6,
top,SS,AXI input,hold,s_axi_araddr[3],routed top,66.1,66.8,0.7,
top,SS,AXI output,setup,s_axi_rdata[1],routed top,1188.9,1188.6,-0.3,
top,SS,AXI output,hold,s_axi_rdata[1],routed top,148.2,149.2,1.0,
top,SS,AXI output,setup,s_axi_rdata[23],routed top,1189.2,1188.6,-0.6,
top,SS,AXI output,hold,s_axi_rdata[23],routed top,149.3,150.5,1.2,
top,FF,fetch input,setup,fetch_req_va[5],routed top,292.4,293.0,0.6,
top,FF,fetch input,hold,fetch_req_va[5],routed top,90.0,90.2,0.2,
top,FF,fetch input,setup,fetch_req_va[4],routed top,292.5,293.1,0.6,
top,FF,fetch input,hold,fetch_req_va[4],routed top,90.7,90.9,0.2,
top,FF,fetch output,setup,fetch_rsp_replay,routed top,409.3,409.1,-0.2,
top,FF,fetch output,hold,fetch_rsp_replay,routed top,169.9,170.6,0.7,
top,FF,fetch output,setup,fetch_rsp_data[125],routed top,443.9,443.7,-0.2,
top,FF,fetch output,hold,fetch_rsp_data[125],routed top,144.5,145.2,0.7,
top,FF,fill input,setup,fill_half,routed top,423.0,423.5,0.5,
top,FF,fill input,hold,fill_half,routed top,77.6,77.8,0.2,
top,FF,fill input,setup,fill_data[197],routed top,427.2,427.8,0.6,
top,FF,fill input,hold,fill_data[197],routed top,70.8,71.0,0.2,
top,FF,fill output,setup,fill_credit,routed top,536.5,536.2,-0.3,
top,FF,fill output,hold,fill_credit,routed top,112.7,113.4,0.7,
top,FF,snoop input,setup,snoop_addr[32],routed top,448.0,448.5,0.5,
top,FF,snoop input,hold,snoop_addr[32],routed top,61.0,61.2,0.2,
top,FF,snoop input,setup,snoop_addr[11],routed top,448.0,448.5,0.5,
top,FF,snoop input,hold,snoop_addr[11],routed top,60.9,61.1,0.2,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,525.4,525.1,-0.3,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,120.2,121.0,0.8,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,530.8,530.6,-0.2,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,117.1,117.7,0.6,
top,FF,ITLB tag input,setup,itlb_ptag[14],routed top,277.6,278.1,0.5,
top,FF,ITLB tag input,hold,itlb_ptag[14],routed top,61.1,61.3,0.2,
top,FF,ITLB tag input,setup,itlb_ptag[18],routed top,279.0,279.6,0.6,
top,FF,ITLB tag input,hold,itlb_ptag[18],routed top,61.2,61.4,0.2,
top,FF,AXI input,setup,s_axi_araddr[3],routed top,925.2,925.5,0.3,
top,FF,AXI input,hold,s_axi_araddr[3],routed top,26.3,26.6,0.3,
top,FF,AXI input,setup,s_axi_araddr[11],routed top,925.4,925.6,0.2,
top,FF,AXI input,hold,s_axi_araddr[11],routed top,23.1,23.4,0.3,
top,FF,AXI output,setup,s_axi_rdata[23],routed top,1291.7,1291.5,-0.2,
top,FF,AXI output,hold,s_axi_rdata[23],routed top,65.2,65.8,0.6,
top,FF,AXI output,setup,s_axi_rresp[0],routed top,1291.8,1291.6,-0.2,
top,FF,AXI output,hold,s_axi_rresp[0],routed top,65.2,65.6,0.4,
